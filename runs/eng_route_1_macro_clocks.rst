.. ============================================================================
.. eng_route_1_macro_clocks.rst: runs R1 to R6, clocks of the macros
.. ============================================================================

=======================================
Runs R1 to R6: clocks of the macros
=======================================

1 Cause
=======

Runs R1 to R6 took the placement of run E16's netlist (26,404 cells, 5,571
flops) through the clock tree and timing repair at SS and FF. The register
tree itself came out the same in every run, 236 leaf buffers with 222 to
240 ps of latency at SS and 18 ps of skew. The runs differ only in how the
twelve macro clock pins are fed.

The survivor clock pins lie at the north-west corner of each survivor, at the
closed end of its 8 um channel. A wire reaches them only through the channel
mouth at the south, about 80 um away, and no leaf buffer stands near them.
Left to the tree builder (run R2), the macros got a tree of their own with
274 ps of skew and a leaf net with a slew of 759 ps. Hung on the nearest leaf
net (run R1), the three survivors shared one leaf buffer at the mouth of the
first channel, and the middle one was clocked 635 ps after the register
source. Every late macro clock turns into hold buffers on the write data,
because each fakeram input needs 50 ps of hold.

.. code-block:: text

   635.232 source latency u_survivor.g_macro[2].u_ram.u_macro/clk ^
   -197.285 target latency u_survivor.rd_data[377]$_DFFE_PP_/CLK ^

2 Fix
=====

The macro clock pins leave their nets before the tree is built. Afterwards
each macro gets a BUFx8 of its own in its pin region. For a bank or the soft
buffer it stands at the pins, for a survivor at the channel mouth, and it is
fed from the clock net that lies the set number of levels above the leaf net
nearest to that point. The buffer joins the pin region of its macro, or the
legalizer moves it out of the channel (run R3 shows that case). Runs R4 to R6
climbed one, two and three levels, where three levels is the root net of
``core_clk`` and the output of the array's clock gate for the banks.

.. table:: Runs R1 to R6 after the clock tree

   ======  ==========================================  ========  ========  ============
   Run     Macro clock source                          WNS (ns)  Hold      Hold buffers
   ======  ==========================================  ========  ========  ============
   R1      nearest leaf net                            -0.038    -0.061    408 (limit)
   R2      tree builder                                +0.001    +0.001    5,679
   R3      own buffer, one level up, from the pin      -0.026    -0.019    3,658
   R4      own buffer, one level up, from the mouth    +0.003    +0.007    1,402
   R5      own buffer, two levels up                   +0.014    +0.008    1,109
   R6      own buffer, three levels up                 +0.028    +0.008    1,155
   ======  ==========================================  ========  ========  ============

Hold is the worst hold slack over SS and FF with a margin of 5 ps in repair,
so a figure under 0.005 ns means that repair gave up. About 1,100 hold
buffers remain in every run from R4 on. They sit on the scan paths between
neighbouring flops, whose SI pins keep their hold check in every mode.

3 Global route
==============

At the platform's capacity adjustment of 0.25, run R4 did not route: 745
gcell edges were short of tracks after the first route and 1,476 after the
repair, nearly all at the mouths of the middle and east survivor channels.
Each channel takes 128 write and 128 read bits on M3 and M5 only. The flow
now routes at an adjustment of 0.10.

.. table:: Global route of runs R4 and R6 at an adjustment of 0.10

   =====================================  ========  ========
   Figure                                 R4        R6
   =====================================  ========  ========
   Edges short of tracks, first route     13        36
   Edges short of tracks, after repair    86        11
   Setup WNS on routes (ns)               +0.055    +0.120
   Hold WNS on routes (ns)                -0.009    +0.006
   Hold buffers added                     686       731
   Router violations at the end           0         0
   Detailed route wall time               3 min     1 min
   =====================================  ========  ========

Both routed clean. The flow keeps run R6, whose macro clocks sit earlier
than their registers. That costs setup on the write data and gives it back
on the read data, and the write paths had the larger hold need.

4 Not checked
=============

The levels were compared on a single placement seed, and the setup figures
above lie within the seed spread that runs E14 and E15 show.
