.. ============================================================================
.. top_floorplan_1.rst: run T1, the first top floorplan draft
.. ============================================================================

=================================
Run T1: first top floorplan draft
=================================

1 Result
========

The draft puts the eight engines of run E13 (131.328 x 131.760 um) into a die
of 620.352 x 311.040 um. The upper row starts after a west bay of 55 um, and
the lower row, mirrored, ends flush with engine 3. The spine is 37.52 um and
the plain channels 9.936 um. The keep-out lies at (434.0, 48.4) to (479.0,
93.4) um, and 70 of the 72 bumps of the 50 um lattice remain. The floorplan
check at the top failed once.

.. code-block:: text

   FAIL  keepout_cells          83 instances inside TAP_TAPCELL_ROW_180_4_2617 TAP_TAPCELL_ROW_182_4_2619

2 Cause and fix
===============

tapcell cuts rows around macros, but not around placement blockages, so it
placed taps in the rows that cross the keep-out. The floorplan now cuts those
rows before the taps are placed, with the same halo as at the macros. The check
then passed all eight items.

.. table:: Run T1

   =====================================  ========  ========
   Figure                                 Before    After
   =====================================  ========  ========
   Instances inside the keep-out          83        0
   Taps and end caps in the top           5,096     4,589
   =====================================  ========  ========

3 Not checked
=============

The draft has no power grid, no top cells placed and no timing. The engine
abstract closes every layer up to M6 over the engine.
