.. ============================================================================
.. eng_place_3_slew.rst: runs E7 to E10, slew into the survivor channels
.. ============================================================================

===============================================
Runs E7 to E10: slew into the survivor channels
===============================================

1 Cause
=======

After run E6 the nets that reach the survivor channels from outside, mostly
BIST select and data broadcasts, kept long wires with one driver, because
repair does not cut a wire for length alone.

2 Trials
========

Three changes were tried against run E6.

- Run E7 also put the row registers that feed the survivor pins into the
  survivor regions. The long wire then moved to the decision bus in front of
  the row registers, which missed by 249 ps
  (``u_survivor.row_buffer[246]$_DFFE_PP_/D``), so the regions keep one level
  of drivers.
- Run E8 repaired and legalized twice, which left 55 pins over their limit.
- Runs E9 and E10 also cut every wire longer than 60 um or 90 um. At 60 um
  the 1,046 new buffers cost 46 ps of setup, and at 90 um the 443 new buffers
  left one endpoint 2 ps short.

.. table:: Runs E6 to E10

   =====================================  ========  ========  ========  ========  ========
   Figure                                 E6        E7        E8        E9        E10
   =====================================  ========  ========  ========  ========  ========
   Setup WNS (ns)                         +0.014    -0.249    +0.014    -0.046    -0.002
   Failing endpoints                      0         4         0         5         1
   Gcell edges short of tracks            0         4         0         0         0
   Pins over their slew limit             67        40        55        0         0
   Utilization after placement (%)        54.7      54.7      54.7      55.1      54.8
   =====================================  ========  ========  ========  ========  ========

3 Decision
==========

The flow keeps run E10's settings: one level of drivers in each pin region, two
rounds of repair, and wires cut at 90 um. It has no slew miss and is within the
stage's goal of 55 ps, with later repair after the clock tree still to come.
