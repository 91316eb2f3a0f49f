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

2 Engine clock tree and routing
===============================

Runs R1 to R10 start from run E16's placement of the later netlist and add
the clock tree, timing repair at SS and FF, the global and detailed routes, a
repair on extracted wires and the fill. Slack at the clock tree and the
global route is on estimated wires over both corners, and slack of runs R6
and R9 is the flow's own on extracted wires. Runs R4 and R10 went through a
whole sign-off run (S1 and S3), whose figures the table gives for them. The
hold figure of R4 is the shift mode's, and all other modes met hold there.
The sign-off run S2 of run R9 was stopped after its IR drop check failed.
Run R11 repeats run R10's flow on the outline derived at RTL freeze, from
its own synthesis and placement, and its figures are those of sign-off runs
S4 and S5. Its release runs S6 and SR1 were made on the same layout,
rebuilt from a clean clone, with the same figures. Run R12 adds the spare
cells of release 1.1 to run R11's flow. Its sign-off run S7 was made in the
working folder, and runs S8 and SR2 on the same layout rebuilt from a clean
clone, with the same figures.

The table gives each run with the stage it reached, the worst and total
setup slack, the worst hold slack, the gcell edges short of tracks after the
last global route, the router's violations and the cell area.

.. table:: Engine routing runs

   ===  =============================================  ============  ========  ========  ========  ========  =====  =========  ===========================
   Run  Change                                         Stage         WNS (ns)  TNS (ns)  Hold(ns)  Overflow  DRC    Area(um2)  Record
   ===  =============================================  ============  ========  ========  ========  ========  =====  =========  ===========================
   R1   macro clocks on the nearest leaf net           clock tree    -0.038    -0.897    -0.061    --        --     --         eng_route_1_macro_clocks.rst
   R2   macro clocks left to the tree builder          clock tree    +0.001    0.000     +0.001    --        --     --         eng_route_1_macro_clocks.rst
   R3   own macro buffers, one level up                clock tree    -0.026    -0.058    -0.019    --        --     --         eng_route_1_macro_clocks.rst
   R4   R3 fed from the channel mouth                  sign-off S1   +0.129    0.000     -0.048    86        0      4,332.4    eng_route_2_signoff.rst
   R5   R4 two levels up                               clock tree    +0.014    0.000     +0.008    --        --     --         eng_route_1_macro_clocks.rst
   R6   R4 three levels up                             repair        +0.139    0.000     +0.010    11        0      --         eng_route_1_macro_clocks.rst
   R7   R6, input buffers, scan port hold, scan_en     global route  +0.121    0.000     +0.008    10        --     --         eng_route_2_signoff.rst
   R8   R7 with M5 straps at 2.7 um                    global route  -0.070    --        -0.003    537       --     --         eng_route_2_signoff.rst
   R9   R7 with three strap pairs over each bank       sign-off S2   +0.098    0.000     +0.012    24        0      --         eng_route_2_signoff.rst
   R10  R9, survivor clock buffers under the macro     sign-off S3   +0.126    0.000     +0.012    103       0      4,321.8    eng_route_2_signoff.rst
   R11  R10 at the frozen outline, 133.488 um wide     sign-off S5   +0.147    0.000     +0.012    12        0      4,314.3    freeze_1_signoff.rst
   R12  R11 with sixteen spare clusters                sign-off S8   +0.148    0.000     +0.012    23        0      4,406.5    release_1_1.rst
   R13  R12 changed by metal alone, release 1.2        sign-off S10  +0.111    0.000     +0.012    --        0      4,406.5    release_1_2.rst
   ===  =============================================  ============  ========  ========  ========  ========  =====  =========  ===========================

Run R13 is release 1.2's metal-only change of run R12's final database,
with the incremental route of its touched nets alone, so it has no global
route overflow of its own. Run R8 stopped at the global route, which ended
with overflow. A global
route takes about half a minute, the detailed route one to three minutes,
and a whole sign-off run about 30 minutes with 4 cores.

3 Top
=====

Run T1 is the floorplan draft on the placement abstract of run E13. Runs T2
to T6 start from the synthesized top netlist and a copy of the routed
engine's views (abstract, Liberty at SS, TT and FF, and GDS), and go through
the power grid, scan, placement, the three clock trees, timing repair at SS
and FF in the functional and shift modes, the routes and the fill. Slack at
the global route is on estimated wires, and that of run T5 on the flow's own
extraction. The figures of runs T4, T6 and T7 are those of the top's
sign-off runs TS1, TS4 and TS6, and those of run T8 of runs TS8 and TS9, on extracted wires, with the engines timed
by their Liberty views. Those of run T9 are of runs TS10 and TS11, which
differ only in the sign-off configuration. Run TS2, on run T5, was stopped once run T6
replaced it, and run TS3 checked the layout and timing of run T6 alone. The
area is that of the top's own cells, without fill and taps.

The table gives each run with the stage it reached, the worst and total
setup slack, the worst hold slack, the gcell edges short of tracks after the
last global route, the router's violations and the cell area.

.. table:: Top runs

   ===  =====================================  =============  ========  ========  ========  ========  =====  =========  =========================
   Run  Change                                 Stage          WNS (ns)  TNS (ns)  Hold(ns)  Overflow  DRC    Area(um2)  Record
   ===  =====================================  =============  ========  ========  ========  ========  =====  =========  =========================
   T1   first floorplan                        floorplan      --        --        --        --        --     --         top_floorplan_1.rst
   T2   grid, scan, trees, routes              detail route   +0.081    0.000     +0.008    0         3,031  --         top_route_1_pin_access.rst
   T3   T2, abstract held to the outline       detail route   +0.050    0.000     +0.013    0         59     --         top_route_1_pin_access.rst
   T4   T3, M5 straps clear of the pin edges   sign-off TS1   +0.125    0.000     +0.009    0         0      3,878.4    top_route_1_pin_access.rst
   T5   T4, M7 to M9 straps twice as dense     fill           +0.089    0.000     +0.009    0         0      --         top_grid_1_mesh.rst
   T6   T5, M7 at 1 um, M8 and M9 at 2 um      sign-off TS4   +0.104    0.000     +0.010    0         0      3,894.7    top_signoff_1.rst
   T7   T6, M7 pairs of 0.6 um every 1.8 um    sign-off TS6   +0.099    0.000     +0.010    0         0      3,904.0    top_grid_1_mesh.rst
   T8   T7 on the views of run R11             sign-off TS9   +0.065    0.000     +0.006    0         0      3,968.6    freeze_1_signoff.rst
   T9   T8, balanced scan chains, bump list    sign-off TS11  +0.105    0.000     +0.008    0         0      4,025.3    release_1.rst
   T10  T9 with spares and revision cells      sign-off TS13  +0.107    0.000     +0.005    4         0      4,037.6    release_1_1.rst
   T11  T10 changed by metal alone, 1.2        sign-off TS15  +0.107    0.000     +0.004    --        0      4,037.6    release_1_2.rst
   T12  T10's flow on the 1.3 RTL and R13      sign-off TS20  +0.096    0.000     +0.010    4         0      4,070.7    release_1_3.rst
   ===  =====================================  =============  ========  ========  ========  ========  =====  =========  =========================

Run T12 is release 1.3's top, laid out again by run T10's flow and
floorplan from the release 1.3 netlist on the views of run R13, and signed
off in runs TS20 and TSR6 from a clean clone. Its global route ended with
8 tracks short on 4 gcell edges, as run T10's did. Run T11 is release
1.2's metal-only change of run T10's final database, on the views of run
R13. Run T10 adds the spare cells and the revision
cells of release 1.1 on the views of run R12. Its sign-off run TS12 was made in the working folder,
and runs TS13 and TSR2 on the same layout rebuilt from a clean clone. Its
global route ended with 8 tracks short on 4 gcell edges, as run T9's did,
which that row gives as 0.

Runs T2 and T3 were stopped in the detailed route, whose count is that of
its second and fourth iteration. From the netlist to the fill, a run takes
about four minutes on 8 threads, and its GDS a quarter of a minute. A
sign-off run of the layout and timing checks alone takes about 17 minutes
with 4 cores.

4 Floorplan check
=================

The floorplan check was run once on a copy of the layout of run E13 with one
pin moved off the spine edge, and failed as it should. The record is
chk_floorplan_1.rst.
