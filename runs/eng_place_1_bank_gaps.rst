.. ============================================================================
.. eng_place_1_bank_gaps.rst: runs E1 to E3, the east bank column
.. ============================================================================

=========================================
Runs E1 to E3: a wall of banks and macros
=========================================

1 Result of the first placement
===============================

The first placement of the full engine (run E1) missed setup by 337 ps at 17
endpoints, all of them data pins of the east survivor macro, and its global
route could not close.

.. code-block:: text

   u_survivor.g_macro[2].u_ram.u_macro/wd_in[123] (fakeram_256x128) 1028.000 1365.064 -337.064 (VIOLATED)
   16   36.078   29.149   44.576  879.971 v load_slew4345/Y (BUFx10_ASAP7_75t_R)
    1   38.233  629.959  355.145 1235.116 ^ _30181_/Y (OAI21x1_ASAP7_75t_R)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              406076         81484           20.07%             1 /  0 / 870
   M4              410437        145938           35.56%             1 /  0 / 1286
   Total          1913974        555816           29.04%             2 /  3 / 2351

2 Cause
=======

Every layer below M6 is closed over a macro, and M6 carries power only, so no
horizontal wire crosses a bank or a survivor macro. The east bank column
stood as one wall 67 um high, and every wire between the ACS array and the
survivor channels had to pass under it. The router's worst spot, at (37.6,
93.5) um and 205% of its capacity, lies on that column, and 16% of the die
was over capacity. The mux in front of ``wd_in[123]`` sat 56 um west of its macro and
reached the pin around the survivor block through about 220 um of wire (38 fF,
630 ps of slew). The path before it is a chain of 26 buffers behind
``u_mbist.busy``, which drives the BIST select of every wrapper.

3 Fix
=====

The banks of each column are placed 2.7 um apart (ten rows), which opens three
horizontal passages through the east column. Strips of 2 um in front of the
bank pins are held to 20% density. Run E2 also held the survivor channels to
30%, but the legalizer reports the end caps at the row ends under any
blockage, so run E3 keeps every blockage clear of them by the halo and one tap
width.

.. table:: Runs E1 and E3

   =====================================  ========  ========
   Figure                                 E1        E3
   =====================================  ========  ========
   Setup WNS (ns)                         -0.337    -0.175
   Setup TNS (ns)                         -4.700    -6.111
   Failing endpoints                      17        53
   Gcell edges short of tracks            2,351     344
   Share of the die above 100%            16.2%     19.4%
   =====================================  ========  ========

4 Left open
===========

Run E3 still misses at the survivor data pins, because their drivers are
placed by wire length alone, which does not see the macros. That is the
subject of runs E4 to E6. The 26-buffer select tree behind ``u_mbist.busy``
is an RTL matter: one register per wrapper would cut it to a few stages.
