.. ============================================================================
.. release_1_3.rst: release 1.3, the top's status path laid out again
.. ============================================================================

==================================================================
Layout T12 and runs S14, TS20, SR6 and TSR6: release 1.3
==================================================================

1 Faults
========

Three faults of release 1.2 lay in how core status and the statistics
counters reach the APB side. Each input below is legal by the interface
specification.

.. table:: Faults and mends

   ===  ========================================  ========================================  ========================================
   No.  Seen                                      Cause                                     Mend
   ===  ========================================  ========================================  ========================================
   1    After an APB reset of six ``pclk``        ``pready`` rose two cycles after the      ``pready`` rises five cycles after the
        edges, the first read of CANDIDATES,      synchronized reset, and the reset had     synchronized reset, after the first copy
        OUTCOMES or STATUS returned 0, the next   cleared the status copy and its flag, so  that the reset allows has arrived at any
        ones the right value                      the first read came before a new copy     phase (``top_apb``)
   2    A core reset of four ``core_clk`` cycles  the reset level crossed to ``pclk`` from  the status crossing's open flag is a
        between two ``pclk`` edges left STATUS    the reset synchronizer, a 4.44 ns pulse   register and is the level that crosses,
        bit 16 at 0, and a copy from before the   that no ``pclk`` edge need sample         low from the reset until 32 ``core_clk``
        reset was read for about 54 ns                                                      cycles after it (``top_cdc_bus``,
                                                                                            ``top_reset``)
   3    A first beat held in the input slice      the count was taken when the beat left    the count is taken at the transfer of a
        while the block waited for an engine was  the slice for the framer                  first beat at the port (``top_llr_in``)
        not counted
   ===  ========================================  ========================================  ========================================

For fault 1, keeping the copy and its flag through the APB reset was not
taken: a counter that moves during the reset would then be read from a copy
older than the read window of the interface specification, Section 2.1.
The worst arrival of the first copy after the reset is the fourth ``pclk``
edge after the registers leave reset. The acknowledge crosses to
``core_clk`` in at most three cycles and the toggle flips in the fourth,
4.4 ns after that edge, and a toggle that the first ``pclk`` edge misses is
taken at the second and third. ``pready`` is therefore first high at the
sixth edge after the registers leave reset, the ninth after ``presetn``
rises, so the read that completes there was set up after the copy. Fault
2's level is low for at least 36 ``core_clk`` cycles (40 ns), which the
two-flop synchronizer on ``pclk`` samples at any phase, and the sign-off
crossing list names that register (``u_apb.u_status_cdc.src_open``) in
place of the reset synchronizer's last stage.

2 Tests
=======

The top bench gains three directed tests. The sign-off command allows
twelve bench runs, and a first version with three runs of their own
failed its design check (``bench/runs: 15 runs (at most 12)``), so each test
follows the run nearest to it after a core reset: the test of fault 1 ends
the ``apb`` run, that of fault 2 the ``resets`` run and that of fault 3 the
``errors`` run. The bench's expected ``pready`` edge (ninth) and version
(0x13, IDCODE 0x4B1D_0001) moved with the release.

- Fault 1: six candidates (two passing, two failing, two early-last
  errors), then eight more with ``res_ready`` low, then an APB reset of six
  edges before back-to-back reads of each of CANDIDATES, OUTCOMES and
  STATUS, checked against the values read before the reset, with ID and
  CTRL after each.
- Fault 2: twelve core resets of exactly four ``core_clk`` edges, each with
  its synchronized level 50 to 430 ps after a ``pclk`` rise and checked to
  contain none, each followed by back-to-back reads of one register
  (CANDIDATES six times, STATUS and OUTCOMES three times each). Every read
  that completes more than 44.4 ns after the counter cleared must return
  0, and a STATUS read must show bit 16.
- Fault 3: fourteen beats from start-up with ENGINE_MASK = 0 (a K = 40
  candidate, a K = 42 early last and two beats of a K = 24 candidate), then
  5,000 cycles, then CANDIDATES, before and after the waiting candidate
  goes to an engine.

On the release 1.2 RTL each part fails for its own cause. The bench stops
a run at ten errors, which the moved ``pready`` edge and version fill
first, so these lines come from a copy of the bench with that cap raised:

.. code-block:: text

   [30444.229 ns] ERROR read 1 of CANDIDATES at pclk edge 6 after the APB reset is 00000000, expected 0002000e
   [30624.229 ns] ERROR read 1 of OUTCOMES at pclk edge 6 after the APB reset is 00000000, expected 00020002
   [35939.229 ns] ERROR short reset 0, CANDIDATES: read at 48.8 ns from the clear returned 00010003, expected 0
   [41174.229 ns] ERROR short reset 1, STATUS: no read after the reset showed bit 16 set
   [12789.229 ns] ERROR CANDIDATES reads 00010002 while a candidate waits for an engine, expected 00010003

On the patched RTL every one of the twelve runs passes (``make sim-top``
in the copy).

3 Layout
========

Layout T12 is the top laid out again from the synthesis of the patched RTL
(18,355 cells, against 18,255 in release 1.2), with the flow, floorplan
and scripts of release 1.1 and the views of the release 1.2 engine (run
R13). The router ended with no violation, and the global route with 8
tracks short on 4 gcell edges, as run T10's did. The top keeps 5,597
registers, and its scan chains keep their lengths (147 ``pclk`` flops in
chain 34, 1,460 to 1,465 ``core_clk`` flops in the others). The SHA-256
digits of the final DEF file are ``627dc410`` in the working build and in
the clone, and the engine's is ``52ed9158``, release 1.2's. A first check
of the working build's timing (crossings, slack, clocks, electrical, sdc,
constrained, exceptions) and of its layout and netlist (size, equivalence,
rtl, structure, placement, macros, grid, routing, lvs, corners,
parasitics) passed before the bench was final. Its power and IR checks
failed then, because the release 1.2 bench still expected the old
``pready`` edge, and passed in the later record run.

4 Sequence
==========

The runs come from a clean clone of commit ``8091cbf`` with an empty build
folder, on the 15-core machine with 47 GB. The runs.csv figures of the new
top were first written by a run with ``--record`` of the bench, size,
placement, routing, timing, power, IR and goal checks on the working copy
at commit ``df92091`` (committed in ``356d1c9``). A first clean clone at
commit ``356d1c9`` was stopped after its CI run failed the top's design
check on fifteen bench runs, and its engine run was stopped with it.

.. table:: Steps in the clone

   =====  ==============================================  ========  ==========================================
   Run    Step                                            Time (s)  Result
   =====  ==============================================  ========  ==========================================
   --     ``make``, empty build folder, 8 threads         619       release 1.2's engine and release 1.3's
                                                                    top to GDS and views
   S14    engine, whole run, 6 threads                    803       SIGNOFF PASS, 29 passed
   SR6    engine, release bars, 4 threads, beside S14     1,092     SIGNOFF PASS, 29 passed
   --     own checks of release 1.1 and 1.3, beside S14   --        all pass but proof step 00
   TS20   top, whole run, 6 threads                       2,570     SIGNOFF OPEN: mutants, 28 passed
   TSR6   top, release bars, 6 threads, beside TS20       2,550     SIGNOFF FAIL: mutants alone, 28 passed
   --     hand-off bad inputs and IR maps                 --        every bad input fails as expected
   --     ``make signoff``, all of the above but SR6,     3,422     ends with an error from proof step 00
          TSR6
   H7     ``make handoff``                                66        24 views read back, manifest
   TM1    design, bench, coverage and mutants on the      352       23 of 30 mutants, 20 of 20 in control
          working copy at ``cabc2bf``, 12 threads                   logic
   =====  ==============================================  ========  ==========================================

SR6 ran beside the two top runs' first checks for its last five minutes.
Available memory was read at 10 GB and, in its last half minute, sampled
every 10 s at 6 to 20 GB, and was not sampled before. CI ran beside the clone's ``make`` on a
clone of its own with an empty home folder and printed ``18 passed, 0
failed`` after 611 s.

5 Verdicts and figures
======================

.. code-block:: text

   SIGNOFF PASS lvd_engine-release_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1906 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   SIGNOFF OPEN barisal_lvd-release_1_3 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL barisal_lvd-release_1_3 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The table compares the top's figures with release 1.2's run TS19, on the
layout of run T11.

.. table:: Top figures

   ==================================  ============  ============
   Figure                              TS19 (1.2)    TS20 (1.3)
   ==================================  ============  ============
   Setup, func, SS / FF (ns)           +0.107        +0.096
                                       / +0.257      / +0.263
   Hold, func, FF (ns)                 +0.006        +0.010
   Hold, shift, FF (ns)                +0.004        +0.010
   Clock insertion, core_clk, SS (ns)  0.586         0.591
   IR drop (worst rail)                1.18%         1.18%
   Power, TT (mW)                      693.05        693.06
   Cell area (um2)                     4,037.6       4,070.7
   Wire length (um)                    299,448       304,930
   Mutants, all                        23 of 30      22 of 30
   Mutants, control logic              20 of 20      20 of 20
   ==================================  ============  ============

The engine's figures equal those of runs S13 and SR5 on the same layout.
The mutant draw follows the RTL, so release 1.3's draw differs from
release 1.2's at three places. Survivor 26 of release 1.2 (two results
that finish in one cycle) is no longer drawn, and two new survivors came:
27, a settle count that keeps its value through a core reset, and 28, a
merge stage's round-robin preference held at its reset value. Survivor 27
is caught since commit ``cabc2bf`` by the double-reset part of the
``resets`` run, which fails on that mutation in all five of its rounds
and passes on the RTL (run TM1: 23 of 30). Survivor 28 changes only the
order in which results of several engines that wait at once leave, which
the interface leaves free, and no proof was made of it.

6 Own checks
============

The own checks of release 1.1 and of release 1.3 ran in ``make signoff``
beside S14. Every one passed but step 00 of the mutant proofs, as before.
The release 1.3 figures:

.. code-block:: text

   scan_shift: PASS (barisal_lvd, 35 chains of 147 to 1465 flops, 1465 pattern bits intact through each)
   xcheck: PASS (0 unknown control outputs over 200 tck cycles after each reset, barisal_lvd; 34497 core, 7672 APB, 959 TAP samples)
   flat_timing: PASS func SS (setup 90.4 ps, hold 23.2 ps, engines 8, unannotated 0, engine pin skew 24.5 ps, top flop mean 585.8 ps, engine flop mean 570.0 ps)
   flat_timing: PASS func FF (setup 274.4 ps, hold 10.2 ps, engines 8, unannotated 0, engine pin skew 14.9 ps, top flop mean 326.0 ps, engine flop mean 321.4 ps)
   flat_timing: PASS shift FF (setup 5263.6 ps, hold 10.2 ps, engines 8, unannotated 0, engine pin skew 14.9 ps, top flop mean 326.0 ps, engine flop mean 321.4 ps)
   slvt_share: PASS (largest SLVT share 2.3% in build/barisal_lvd/final/barisal_lvd.v, limit 35%, 3 netlists)
   PASS  spare_reach            farthest of 5597 registers 37.09 um from a cluster (u_derate.gen_bank\[7\].accumulator\[169\]$_DFFE_PP_), limit 50.0
   PASS  revision_ties          12 revision tie cells of 12, id 0x13, idcode 0x4, 0 faults
   FAIL  revision_ties          12 revision tie cells of 12, id 0x13, idcode 0x4, 2 faults {id reads 0x13, not 0x12} {idcode reads 0x4, not 3}
   ir_map: barisal_lvd VSS worst 8.236 mV (1.177%) at (578.99, 223.37) um, doc/images/ir_barisal_lvd_VSS.png
   mutant_proof: FAIL 00 lvd_engine different (equal expected) 5 s

The revision check's FAIL line is its bad input, the release 1.2 version
asked of the release 1.3 layout. The hand-off read every one of its 24
views back (``merged_gds: PASS barisal_lvd, 8 x lvd_engine merged``,
``manifest: PASS 24 views, 384671061 bytes``).

7 Not checked or open
=====================

- The top's mutant score stays below its bar, with its 'tool:' row, and
  survivor 0's proof step fails, as in releases 1.1 and 1.2. Survivor 28
  has no proof.
- The directed test of the short core reset reads STATUS in three of its
  twelve rounds, and the counter reads that fail on release 1.2 lie in a
  window of about 15 ns. The double-reset part reads STATUS alone with the
  core idle, so a status copy in flight at a reset is not tested. Both
  rely on the bench's core period of 1.111 ns to reach their phases.
- The interface specification, Section 5, had STATUS, CANDIDATES and
  OUTCOMES read their reset values whenever STATUS bit 16 reads 1. The
  register file takes bit 16 from the synchronized level and the rest
  from the status copy, which a flag hides once the level has cleared it,
  one ``pclk`` cycle after bit 16 first reads 1 (``top_apb``). A read
  that completes in that cycle returns bit 16 with the values of before
  the reset, as in release 1.2, within the read window of Section 2.1.
  The section now gives the reset values from the second cycle. The
  directed tests do not check that cycle's STATUS bits 15:0, since no
  engine holds a candidate while they read STATUS, and they accept a
  counter read there with its old value or 0.
- The edge at which ``llr_ready`` may first rise after a core reset, which
  the interface now gives, was not measured here.
- The sign-off runs were made at commit ``8091cbf``, before the
  double-reset part, and run TM1 repeats only the design, bench, coverage
  and mutant checks with it.
