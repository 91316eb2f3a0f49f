.. ============================================================================
.. eng_place_2_pin_regions.rst: runs E4 to E6, macro input drivers
.. ============================================================================

====================================
Runs E4 to E6: drivers at their pins
====================================

1 Cause
=======

The placer's wire estimate runs straight over the macros, so it placed the
drivers of the survivor pins where their inputs pulled them, west of the
survivor block. From there a wire reaches a pin of the middle or east macro
only through the mouth of its channel at the south.

2 Fix
=====

Before placement, every cell that drives a macro input, and drives at most two
other pins, joins a region in front of the pin edge of its macro. A survivor
region is the whole 8 um channel, and a bank or soft buffer region is a 6 um
strip. Run E4 kept the survivor channels blocked to 30% as well, and 602 cells
found no legal place, 37 um2 more than the free rows there could hold.

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

With the channels open (run E5) setup closed to 5 ps, and the global route to
no overflow, but 282 pins were over their slew limit after legalization. The
repair step had put buffers near their loads inside the survivor regions, and
the legalizer moved every cell that was not a member out of them, up to 57 um.
In run E6 the cells that repair leaves inside a region join it before
legalization.

.. table:: Runs E3, E5 and E6

   =====================================  ========  ========  ========
   Figure                                 E3        E5        E6
   =====================================  ========  ========  ========
   Setup WNS (ns)                         -0.175    -0.005    +0.014
   Failing endpoints                      53        1         0
   Gcell edges short of tracks            344       0         0
   Share of the die above 100%            19.4%     10.5%     9.6%
   Pins over their slew limit             --        282       67
   =====================================  ========  ========  ========

3 Left open
===========

The 67 slew misses of run E6 lie almost all on the BIST select and data nets
that enter the middle survivor channel from outside it, such as 55 loads
behind one BUFx5. Runs E7 to E10 deal with them. Whether a region type of EXCLUSIVE or INCLUSIVE changes anything was
tried once: the placed netlists were identical.
