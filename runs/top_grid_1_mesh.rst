.. ============================================================================
.. top_grid_1_mesh.rst: runs T5 to T7, the top's M7 to M9 mesh
.. ============================================================================

=======================================
Runs T5 to T7: the top's M7 to M9 mesh
=======================================

1 Result
========

The grid of run T4 had M8 and M9 pairs of 1.6 um straps every 10 um, pairs
of 1.5 um every 5 um in a band 40 um around the keep-out, and M7 pairs of
0.544 um every 5.4 um. Its static drop, estimated by the router's own
analysis, was well over the top's share of 1.6%. Run T5 doubled the straps
on all three layers, and run T6 took M7 to 1 um and M8 and M9 to their
widest. Run T6 routed clean with setup and hold met, and its drop at
sign-off was under the share on both nets, but its 1 um M7 straps broke
the deck's rule M7.W.2, a width of 0.64 um at most, which the technology
LEF does not give. Run T7 keeps the mesh of run T6 and takes M7 back to
pairs of 0.6 um straps every 1.8 um.

2 Estimate
==========

The estimate feeds each net from a 16 um square at each of its bumps, and
takes 85.8 mW for each engine (the figure of the engine's own sign-off run)
and the top's cells at the default activity, 711 mW in all at 0.7 V. The
first estimates took the platform's layer resistances, and the later ones
the sheet resistances that sign-off uses (0.401 ohm a square on M7 to M9,
8.2 ohm a cut on V6). The worst points lie on engines 3 and 7, in the east
column, which no bump covers beyond x = 575 um, and engine 7 also loses a
VDD bump to the keep-out. The sign-off drop, with the top's workload, is
the figure that counts.

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 2.21e-02 V
   Percentage drop  : 3.15 %

3 Fix
=====

M8 and M9 carry power only, and the top's signals used 0.4% of the M7
tracks at the global route, so all three layers were made dense. No strap
on M8 or M9 may be wider than 2 um, and the straps of a pair must stand
1 um apart over the length of the die. Run T6 has pairs of 2 um straps every
6 um on M8 and M9 over the whole die, so the band around the keep-out is no
longer set apart. The table gives both estimates where they were taken,
the first with the platform's resistances and the second with sign-off's,
and the drop of the sign-off runs with the engines at 85.8 mW.

.. table:: Runs T4 to T7

   =====================================  ============  ============  ============  ============
   Figure                                 T4            T5            T6            T7
   =====================================  ============  ============  ============  ============
   M7 straps (um, pitch um)               0.544, 5.4    0.544, 2.7    1.0, 2.7      0.6, 1.8
   M8 and M9 straps (um, pitch um)        1.6, 10       1.5, 5        2.0, 6        2.0, 6
   Bump feed points, VDD and VSS          135, 225      309, 315      282, 315      282, 315
   Estimated drop on VDD                  2.37%, --     1.49%, 1.64%  --, 1.21%     --, 1.30%
   Estimated drop on VSS                  3.15%, --     1.69%, 1.86%  --, 1.34%     --, 1.45%
   Sign-off drop, VDD and VSS             --            --            1.11%, 0.94%  1.23%, 0.96%
   M7.W.2 markers in the drc windows run  --            --            520           0 by width
   Router violations                      0             0             0             0
   =====================================  ============  ============  ============  ============

With sign-off's resistances, the denser mesh alone gave 1.42% and 1.71%,
and the wider M7 alone 1.36% and 1.52%.

4 Not checked
=============

The engines' power at sign-off is the figure that the configuration gives
them, since their timing views carry none. The worst drop of run T7 lies at
engine 7 on VDD (8.58 mV at 571.1, 91.6 um), beside the keep-out. The deck was not run again on
run T7, whose M7 straps are within M7.W.2 by their width alone.
