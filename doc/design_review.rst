.. ============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ============================================================================

==========================
barisal-lvd design review
==========================

1 Method
========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. They worked concrete cases through the plan
by hand and by short calculations, and ran no flow. A second reading of the
plan later added the cases B1 and B2. Each fix below is in the design
specification or the interface specification, and each row names the test or
run that covers it. Bench runs are named as ``level:test``.

2 Findings
==========

The table lists every finding, its failing case, its severity, the fix and
its coverage.

.. table:: Findings and fixes

   ====  ========  ================================================  ==============================================  ==========================================
   Id    Severity  Failing case                                      Fix                                             Covered by
   ====  ========  ================================================  ==============================================  ==========================================
   R1    serious   A clean K = 80 candidate at aggregation level 8   Soft values shifted by SHIFT (from E/3K) and    ``engine:strong``, ``top:random``, the
                   with LLRs of 20 gives list metrics 0, 620, 640,   saturated to 15 before the branch metrics, so    model's range check on every vector, and
                   640 at s_p. A lag of 620 wraps to a lead of 404   every compared pair lies within 405 (spec 5.1,   the RTL spread assertion
                   and the sent path fails its CRC.                  7)
   R2    serious   An issue order built to five cycles reads stale   A state is issued again no earlier than six      RTL reuse assertion in every bench run;
                   metrics (butterfly 28 in slot 7, butterfly 14 in  cycles after the slot that writes it; the order  ``engine:workload`` and ``engine:random``
                   slot 4 of the next step).                         of spec 6.2 meets this at P = 8 and P = 4        compare every result with the model
   R3    serious   K = 41 at level 2 (3K = 123): beat 15 holds       Eight accumulator banks by position mod 8, an    ``top:random`` (K = 41 level 2, K = 43
                   positions 120 to 4, so lanes lose alignment.      eight-lane rotator and a split beat at 3K-1      and K = 25 level 8)
                                                                     (spec 4)
   R4    serious   Lowest-number dispatch: K = 24 at level 8 takes   Dispatch to the engine holding the fewest        ``top:k24`` (interval against 876 cycles,
                   896 cycles against a bound of 876, and a burst    candidates, lowest number among equals           all engines used by sixteen candidates)
                   of sixteen never uses engine 7.
   R5    serious   No limit bound the deadline or P, so a P = 4      ``bench_burst_ns`` at most 100,000 and           ``top:burst`` with the locked goals
                   build at 121 us and a P = 2 build signed off.     ``bench_list_acs`` from 4 to 8 in the limits
   R6    serious   The plan's IR split (0.8% engine, 1.6% top)       The limits hold 0.8% and 1.6% at workload        IR checks of the engine's run S3 (0.65%)
                   differed from a draft limit (0.6%, 1.8%).         power                                            and the top's run TS6 (1.23%)
   R7    serious   A synchronized ``trst_n`` ends an access from     The TAP's flops take ``trst_n`` asynchronously   ``top:resets`` (TAP reset with tck
                   the first tck edge in Run-Test/Idle, and does     and are not scan flops                           stopped, IR access from the first edge)
                   nothing with tck stopped.
   R8    serious   TDO on the falling edge against 20 ns of output   TDO launched on the rising edge; the chip        functional-mode timing of ``tdo``
                   delay at 25 MHz leaves -33 ps.                    retimes it                                       (early sign-off of the top)
   R9    serious   After an odd number of BIST runs a core reset     Toggle detector follows during reset; TAP reset  ``top:bist``, ``engine:bist``
                   starts BIST; a TAP reset is not seen; BIST        crosses as a level; drain before entry; abort
                   under traffic destroys candidates; a core reset   flag; status copy in the TAP
                   during a read shows a false pass.
   R10   serious   A 110 um engine holds its macros at 73%, not      Utilization counted as (cells + macros) / core;  first engine floorplan and placement
                   53%, with 5.5 um survivor pin channels.           about 130 um square; 8 um pin channels           (run records)
   R11   minor     A descriptor with K = 90 never returns its tag;   Ninth input of the output stage for error        ``top:errors``
                   copies of one engine cannot number themselves.    results; the merge writes ENGINE
   R12   minor     A late ``llr_last`` gives two results for one     Discard to the next ``llr_last`` after a         ``top:errors``
                   tag.                                              framing error
   R13   minor     The result metric wraps modulo 1024.              DIST is the distance from rank 0                 every result compared with the model
   R14   minor     ``k80_cycles`` over a short run counts fill and   Steady-state interval of one engine, largest     ``top:workload``, ``engine:workload``
                   drain.                                            over engines; sustained workload run
   R15   minor     The single-candidate latency left out the load.   Latency stated from the first load word          specification only
   N1    --        The locked cell ceilings are twice the            Not adopted: the ceilings stay, and the          cell counts at each synthesis
                   estimates.                                        sizing step sets P nearest the estimate
   B1    serious   A second BIST run on other engines reads the      The TAP clears its status copy at a start and    ``top:bist``
                   first run's pass; a run ended or swallowed by a   takes only a status tagged with its own start
                   core reset never reports abort.                   toggle; the core reports done with abort after
                                                                     a reset
   B2    serious   After a core reset at beat 36 of 72, beat 37 is   The LLR source shares the core reset and starts  ``top:resets``
                   read as a first beat and its LLRs as a            again with a first beat; the block takes the
                   descriptor.                                       first beat after a reset as a first beat
   ====  ========  ================================================  ==============================================  ==========================================
