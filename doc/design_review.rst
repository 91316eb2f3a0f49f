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

.. list-table:: Findings and fixes
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A clean K = 80 candidate at aggregation level 8 with LLRs of 20 gives list metrics 0, 620, 640, 640 at s_p. A lag of 620 wraps to a lead of 404 and the sent path fails its CRC.
     - Soft values shifted by SHIFT (from E/3K) and saturated to 15 before the branch metrics, so every compared pair lies within 405 (spec 5.1, 7).
     - ``engine:strong``, ``top:random``, the model's range check on every vector, and the RTL spread assertion
   * - R2
     - serious
     - An issue order built to five cycles reads stale metrics (butterfly 28 in slot 7, butterfly 14 in slot 4 of the next step).
     - A state is issued again no earlier than six cycles after the slot that writes it. The order of spec 6.2 meets this at P = 8 and P = 4.
     - RTL reuse assertion in every bench run; ``engine:workload`` and ``engine:random`` compare every result with the model
   * - R3
     - serious
     - K = 41 at level 2 (3K = 123): beat 15 holds positions 120 to 4, so lanes lose alignment.
     - Eight accumulator banks by position mod 8, an eight-lane rotator and a split beat at 3K-1 (spec 4).
     - ``top:random`` (K = 41 level 2, K = 43 and K = 25 level 8)
   * - R4
     - serious
     - Lowest-number dispatch: K = 24 at level 8 takes 896 cycles against a bound of 876, and a burst of sixteen never uses engine 7.
     - Dispatch to the engine holding the fewest candidates, lowest number among equals.
     - ``top:k24`` (777 cycles against 876, all engines used by sixteen candidates)
   * - R5
     - serious
     - No limit bound the deadline or P, so a P = 4 build at 121 us and a P = 2 build signed off.
     - ``bench_burst_ns`` at most 100,000 and ``bench_list_acs`` from 4 to 8 in the limits.
     - ``top:burst`` with the locked goals (64.7 us)
   * - R6
     - serious
     - The plan's IR split (0.8% engine, 1.6% top) differed from a draft limit (0.6%, 1.8%).
     - The limits hold 0.8% and 1.6% at workload power.
     - IR checks of the engine's run S3 (0.65%) and the top's run TS6 (1.23%)
   * - R7
     - serious
     - A synchronized ``trst_n`` ends an access from the first tck edge in Run-Test/Idle, and does nothing with tck stopped.
     - The TAP's flops take ``trst_n`` asynchronously and are not scan flops.
     - ``top:resets`` (TAP reset with tck stopped, IR access from the first edge)
   * - R8
     - serious
     - TDO on the falling edge against 20 ns of output delay at 25 MHz leaves -33 ps.
     - TDO launched on the rising edge; the chip retimes it.
     - functional-mode timing of ``tdo`` in the top's runs
   * - R9
     - serious
     - After an odd number of BIST runs a core reset starts BIST; a TAP reset is not seen; BIST under traffic destroys candidates; a core reset during a read shows a false pass.
     - Toggle detector follows during reset; TAP reset crosses as a level; drain before entry; abort flag; status copy in the TAP.
     - ``top:bist``, ``engine:bist``
   * - R10
     - serious
     - A 110 um engine holds its macros at 73%, not 53%, with 5.5 um survivor pin channels.
     - Utilization counted as (cells + macros) / core; about 130 um square; 8 um pin channels.
     - first engine floorplan and placement (run records E1 to E16)
   * - R11
     - minor
     - A descriptor with K = 90 never returns its tag; copies of one engine cannot number themselves.
     - Ninth input of the output stage for error results; the merge writes ENGINE.
     - ``top:errors``
   * - R12
     - minor
     - A late ``llr_last`` gives two results for one tag.
     - Discard to the next ``llr_last`` after a framing error.
     - ``top:errors``
   * - R13
     - minor
     - The result metric wraps modulo 1024.
     - DIST is the distance from rank 0.
     - every result compared with the model
   * - R14
     - minor
     - ``k80_cycles`` over a short run counts fill and drain.
     - Steady interval between results of one engine in a sustained stream, largest over engines, and where the top limits the rate the block's interval per candidate times eight; sustained workload run.
     - ``top:workload``, ``engine:workload``
   * - R15
     - minor
     - The single-candidate latency left out the load.
     - Latency stated from the first load word.
     - specification only
   * - N1
     - --
     - The locked cell ceilings are twice the estimates.
     - Not adopted: the ceilings stay, and the sizing step sets P nearest the estimate.
     - cell counts at each synthesis (spec 13.1)
   * - B1
     - serious
     - A second BIST run on other engines reads the first run's pass; a run ended or swallowed by a core reset never reports abort.
     - The TAP clears its status copy at a start and takes only a status tagged with its own start toggle; the core reports done with abort after a reset.
     - ``top:bist``
   * - B2
     - serious
     - After a core reset at beat 36 of 72, beat 37 is read as a first beat and its LLRs as a descriptor.
     - The LLR source shares the core reset and starts again with a first beat; the block takes the first beat after a reset as a first beat.
     - ``top:resets``
