.. ============================================================================
.. chk_floorplan_1.rst: the floorplan check on a faulty layout
.. ============================================================================

==================================
Floorplan check on a faulty layout
==================================

1 Run
=====

A copy of the placed engine of run E13 had one pin, ``res_valid``, moved from
the spine edge to the east edge (on M4), and the check was run on it:

.. code-block:: text

   CHECK_PLACED_DEF=<copy>.def openroad -exit scripts/check_floorplan.tcl

2 Result
========

The check failed with exit status 1 on the moved pin and passed every other
item, as it did on the unchanged layout.

.. code-block:: text

   FAIL  pins_south_edge        165 signal pins, 1 off the south edge res_valid
   PASS  pin_layers             0 pins off M4 and M5
   check_floorplan: 1 failed

The top's items were run on the final layout of run T8 and on a copy of
its DEF in which ``u_engine_5`` is placed 1.728 um further west. The copy
failed on the channel width and passed every other item, as the unchanged
layout did.

.. code-block:: text

   FAIL  top_channels           widest plain channel 11.664 um, limit 10.0
   PASS  keepout_cells          0 instances inside
   check_floorplan: 1 failed

3 Not checked
=============

The other items were not each shown failing on a layout of their own.
