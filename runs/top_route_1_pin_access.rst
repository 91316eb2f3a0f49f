.. ============================================================================
.. top_route_1_pin_access.rst: runs T2 to T4, routes into the engine pins
.. ============================================================================

=============================================
Runs T2 to T4: routes into the engine pins
=============================================

1 Result
========

Run T2 took the top from the floorplan through the power grid, placement,
scan, the clock trees and the global route on the engine views of run R9.
Global routing ended without overflow, but the detailed route stayed at
about 3,000 violations, all on M5 and M6 along the pin edges of the
engines. Run T3 removed most of them and run T4 routed clean.

.. code-block:: text

   Short          M6   1089
   Short          M5    751
   Lef58EolKeepOut M6   604
   Cut Spacing    V6    198
   Metal Spacing  M5  44.4720 136.7390 net:VSS net:net1001
   Metal Spacing  M5  87.3840 174.4200 net:net836 inst:u_engine_0

2 Cause and fix
===============

The engine abstract closes every layer up to M6 over a box that reaches
23 nm past the engine outline along the whole south and north edges. The
signal pins lie on M5 at the south edge, so every wire into a pin had to
cross that strip. Only the via stacks on the engine's edge rails really pass
the outline. The top now reads its own copy of the abstract, in which the
obstructions are cut back to the outline and those via stacks are added back
as they are drawn in the engine GDS.

The remaining violations of run T3 lay between the wires into the lower
engines' pins and the top's own via stacks from the M5 straps to the first
rails of the spine, 0.12 um in front of the pins. The top's M5 straps now
stop 1.08 um short of each engine's pin edge.

In the same runs the core area was set two rows inside the die on the south
and north edges. With the core equal to the die, the rails on those edges
and the M5 and M9 straps that reach them ended 9 nm outside the die (1,001
warnings in the global route).

.. table:: Runs T2 to T4

   =====================================  ========  ========  ========
   Figure                                 T2        T3        T4
   =====================================  ========  ========  ========
   Supply shapes outside the die          1,001     0         0
   Router violations, 2nd iteration       3,031     --        --
   Router violations, 4th iteration       --        59        0
   Router violations at the end           stopped   stopped   0
   =====================================  ========  ========  ========

3 Not checked
=============

The copied abstract is held to the engine GDS only by the shapes that pass
the outline. Spacing between the top's wires and the engine's metal inside
the outline rests on the drc check of the merged GDS.
