.. ============================================================================
.. runs.rst: table of layout runs
.. ============================================================================

===========
Layout runs
===========

1 Engine
========

Runs E1 to E15 used the same netlist, the first full synthesis of
``lvd_engine`` (26,112 cells, 5,200 flops, 12 macros), and run E16 a later
synthesis of the RTL (26,416 cells, 5,571 flops). All used the functional
constraints at SS (0.63 V, 100 C) with ideal clocks, 5% OCV and 33 ps of
setup uncertainty. Each run went from the floorplan through global placement,
scan stitching and detailed placement. Slack rests on placement estimates and
on the typical-only macro views, so every figure is an estimate. Hold, routing
and DRC were not reached.

The table gives each run with the share of the core used at the floorplan and
after placement, setup slack, the global route's overflow (gcell edges short of
tracks) and the count of pins over their slew limit. Runs E1 to E10 used an
outline of 130.464 x 131.760 um and runs E11 to E16 the one derived from
the first netlist, 131.328 x 131.760 um. Runs E2 and E4 stopped in detailed placement. A run takes about
25 s to place and 5 s to report on 8 threads. A dash marks a figure that was
not taken.

.. table:: Engine runs

   ===  ======================================================  =========  ========  ========  =======  ===========  ====  ===========================
   Run  Change                                                  Util. (%)  WNS (ns)  TNS (ns)  Failing  GR overflow  Slew  Record
   ===  ======================================================  =========  ========  ========  =======  ===========  ====  ===========================
   E1   first placement                                         53.1/54.5  -0.337    -4.700    17       2,351        72    eng_place_1_bank_gaps.rst
   E2   bank gaps, sparse pin strips, sparse survivor channels  --         --        --        --       --           --    eng_place_1_bank_gaps.rst
   E3   E2 with blockages clear of the end caps                 53.3/54.6  -0.175    -6.111    53       344          --    eng_place_1_bank_gaps.rst
   E4   pin regions with blocked survivor channels              --         --        --        --       --           --    eng_place_2_pin_regions.rst
   E5   pin regions, survivor channels open                     53.3/54.7  -0.005    -0.005    1        0            282   eng_place_2_pin_regions.rst
   E6   E5 and repair buffers join their region                 53.3/54.7  +0.014    0.000     0        0            67    eng_place_2_pin_regions.rst
   E7   E6 with row registers in the survivor channels          53.3/54.7  -0.249    -0.754    4        4            40    eng_place_3_slew.rst
   E8   E6 with two repair rounds                               53.3/54.7  +0.014    0.000     0        0            55    eng_place_3_slew.rst
   E9   E8 with wires cut at 60 um                              53.3/55.1  -0.046    -0.184    5        0            0     eng_place_3_slew.rst
   E10  E8 with wires cut at 90 um                              53.3/54.8  -0.002    -0.002    1        0            0     eng_place_3_slew.rst
   E11  E10 at the derived outline                              52.9/54.5  +0.018    0.000     0        0            0     eng_place_4_outline.rst
   E12  E11 with one set of M5 straps per band                  52.9/54.5  -0.164    -0.183    4        0            46    eng_place_4_outline.rst
   E13  E12 with row registers at the channel mouths            52.9/54.3  -0.000    -0.000    1        0            36    eng_place_4_outline.rst
   E14  E13, placement seed 2                                   52.9/54.2  -0.069    -0.173    3        0            0     eng_place_4_outline.rst
   E15  E13, placement seed 3                                   52.9/54.3  -0.098    -2.539    51       0            48    eng_place_4_outline.rst
   E16  E13 on the later netlist                                53.8/55.2  +0.082    0.000     0        0            0     eng_place_4_outline.rst
   ===  ======================================================  =========  ========  ========  =======  ===========  ====  ===========================

The scan enable tree was rebuilt before run E1, as eng_scan_enable.rst
records.

2 Top
=====

The top floorplan is a draft on the abstract of run E13 and the synthesized
top netlist. It has no power grid and was not placed.

.. table:: Top runs

   ===  =========  ==================  ===================================  ====================
   Run  Stage      Outline (um)        Result                               Record
   ===  =========  ==================  ===================================  ====================
   T1   floorplan  620.352 x 311.040   83 taps in the keep-out, then none   top_floorplan_1.rst
   ===  =========  ==================  ===================================  ====================

3 Floorplan check
=================

The floorplan check was run once on a copy of the layout of run E13 with one
pin moved off the spine edge, and failed as it should. The record is
chk_floorplan_1.rst.
