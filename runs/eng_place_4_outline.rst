.. ============================================================================
.. eng_place_4_outline.rst: runs E11 to E16, the engine at its outline
.. ============================================================================

===========================================
Runs E11 to E16: the engine at its outline
===========================================

1 Outline
=========

The outline follows from the netlist with every flop counted as its scan
flop. The taps and end caps depend on how the macros cut the rows, so they
were counted on trial floorplans of the macros until the size settled. The
table gives the terms.

.. table:: Outline terms

   ========================================  ====================
   Term                                      Value
   ========================================  ====================
   Standard-cell area with scan flops        3,678.6 um2
   Macro area (twelve macros)                5,381.7 um2
   Taps and end caps (3,339 cells)           97.4 um2
   Core for 53%                              17,278.7 um2
   Outline                                   131.328 x 131.760 um
   Utilization at the floorplan              52.92%
   ========================================  ====================

2 Straps and row registers
==========================

Run E11 met setup with 18 ps to spare, but its M5 straps were wrong, as in
every run before it. Each band between the macro pin strips was given twice as
many straps as it holds, and the extra ones ran into the strips, over the soft
buffer's pin edge among others (55 PDN-0110 warnings of vias that could not be
made). With one set of straps per band (run E12) the placement moved, and four
endpoints missed, the worst at the east survivor's data pins behind a row
register placed 14 buffers away.

.. code-block:: text

   u_survivor.g_macro[2].u_ram.u_macro/wd_in[77] (fakeram_256x128) 1028.000 1191.735 -163.735 (VIOLATED)
      3    6.917  117.215  123.119  123.119 ^ u_survivor.row_buffer[333]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

The row registers that feed each survivor's pin drivers now have a region of
their own, 10 um deep under the survivor and its channel (run E13). Each of
the two cycles then covers about half of the way round the survivor block.

.. table:: Runs E11 to E13

   =====================================  ========  ========  ========
   Figure                                 E11       E12       E13
   =====================================  ========  ========  ========
   Setup WNS (ns)                         +0.018    -0.164    -0.000
   Setup TNS (ns)                         0.000     -0.183    -0.000
   Failing endpoints                      0         4         1
   Gcell edges short of tracks            0         0         0
   Share of the die above 100%            9.5%      7.9%      7.0%
   Pins over their slew limit             0         46        36
   Utilization after placement (%)        54.5      54.5      54.3
   =====================================  ========  ========  ========

3 Result of run E13
===================

One endpoint misses by 0.4 ps, and the global route of the placed cells
closes without overflow. By the router's estimate 7.0% of the die is above
its capacity, at most 118% at the east bank column. The floorplan check and
the early sign-off run (constraints in every mode, and the taps of all 29,403
placed cells) passed. The scan chains hold 1,300 flops each, and the scan
enable tree has 17 trunk and 157 leaf buffers.

.. code-block:: text

   u_survivor.g_macro[1].u_ram.u_macro/wd_in[119] (fakeram_256x128) 1028.000 1028.439   -0.439 (VIOLATED)
   Total          1970578        519590           26.37%             0 /  0 /  0

Of the 500 worst endpoints, 219 are ``u_trellis.g_acs[*].u_acs.level1``
registers, 61 survivor data pins, 45 ``u_crc.remainder`` and 40
``u_trellis.list_metric``. 96 endpoints have less than 100 ps and 40 less
than 50 ps. The three paths below need RTL work more than layout work.

- The BIST write data of the survivors leaves ``u_mbist.u_march_ram`` on a
  few nets that each reach over 300 pins. One BUFx24 drives 36 loads along
  the middle survivor channel, all 36 over their slew limit, and the worst
  path above is one of them. A register for the BIST data in each wrapper
  would end this.
- The BIST select behind ``u_mbist.busy`` reaches every wrapper through a
  chain of up to 26 buffers (run E1). One register per wrapper would cut it.
- ``u_crc.remainder`` to ``u_crc.result_data`` runs through the CRC compare,
  the selection and an eight-stage ripple of full adders (1.10 ns in run
  E14). A register between the selection and the subtraction would give it
  a cycle of its own.

4 Seeds
=======

Runs E14 and E15 repeat run E13 with placement seeds 2 and 3, and missed by
69 ps and 98 ps. The spread between seeds, about 100 ps or 9% of the period,
is larger than the margins above, so one run is not enough to judge a
change. The flow keeps the placer's default seed.

5 Later netlist
===============

Run E16 placed a later synthesis of the RTL (26,416 cells, 5,571 flops) in
the same outline, with the same settings. It meets setup with 82 ps to spare,
has no slew miss and no overflow, and starts at 53.78% of the core. For that
netlist the outline script gives 133.488 x 131.760 um (52.91%), so the outline
must be derived again once the RTL is frozen.

6 Not checked
=============

Clocks are ideal and hold was not looked at. The macros have typical views
only, so their paths are estimates. The constraints leave the four
``scan_in`` inputs without an input delay, so the first flop of each chain
(its ``SI`` pin) is an unconstrained endpoint in functional mode.
