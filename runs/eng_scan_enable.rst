.. ============================================================================
.. eng_scan_enable.rst: the scan enable tree
.. ============================================================================

==========================
Scan enable tree in run E1
==========================

1 Cause
=======

The first version of the flow built the scan enable tree after global
placement, but the timing-driven placer had already buffered the net with
inverter pairs of its own, so the tree script saw only seven loads left on the
port net. The scan enable pins of the 5,200 flops hung on 333 nets behind the
placer's inverters. With 16 um tiles the tree then had 44 leaf buffers of
about 120 loads each.

2 Fix
=====

The scan enable net is kept out of the placer's repair (set_dont_touch during
global placement), and the tree is built by location after stitching: one
BUFx4 for each 8 um tile of loads, and one BUFx12f for each column of tiles.

.. table:: Scan enable tree

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   Nets of the scan enable     333         1 + 15 + 151
   Leaf buffers                44          151
   Loads per leaf buffer       about 120   about 35
   ==========================  ==========  ==========

3 Not checked
=============

Shift-mode timing of the tree (4 ns budgets at 100 MHz) was not read, because
only the functional constraints were loaded.
