.. ============================================================================
.. release_1.rst: closure and release runs of both levels
.. ============================================================================

=======================================================
Runs R11 and T9: closure and release 1.0 of both levels
=======================================================

1 Changes since runs S5 and TS9
===============================

The engine's layout is that of run R11, rebuilt unchanged. The top's run T9
is run T8 with three changes, all in the top's layout scripts and sign-off
configuration. The RTL is the frozen RTL of commit ``40e4e17``.

- Scan balance. The top's 5,224 ``core_clk`` flops were two chains of 2,612,
  nearly twice an engine chain of 1,392 or 1,393. The stitch now puts the 72
  top flops nearest to each engine's scan input in front of that engine
  chain, so that the 32 engine chains hold 1,464 or 1,465 flops, and the
  rest form chains 32 and 33 of 1,460 each. Chain 34 keeps the 147 ``pclk``
  flops. The longest chain is 2.7% above the mean of the 35 chains, and a
  shift pattern takes 1,465 cycles instead of 2,612. No chain crosses a
  clock domain. The static crossing from ``scan_in`` to the engines' scan
  inputs no longer exists and was dropped from the configuration.
- Bump list. A bump now feeds the block only where its whole 20 um pad lies
  on the outline. The column at x = 625 um, whose pad crosses the east edge
  at 628.992 um, left the floorplan's list, its picture and the floorplan
  check, which now fails any pad off the outline (seen failing on the old
  list: ``FAIL keepout_bumps 77 bumps, 6 faults {12,0 off the outline}``).
  Sign-off reads its feed points from ``signoff/barisal_lvd.bumps.toml``,
  generated from the grid stage's list and checked against it before the
  top's run. The hand-copied list that run TS9 used lacked the nine VSS
  points of the bump at (425, 75) um, and the check fails on it.
- Synchronizer first stages. The swap meant to keep them off the chains,
  but its pattern matched nothing, so they were already scan flops. The
  swap no longer tries, and the stitch refuses to end a chain or an engine
  segment on one. The routed top is byte for byte the same.

The engine bench's reset run gained four resets of two cycles, the minimum
that the interface now gives the engine's ``rst_n`` (record
``eng_mutants_2.rst``). The top bench gained the ``bist_faults`` run, and
``make signoff`` now also runs the memory BIST on both final netlists and
the hand-off reads (record ``handoff_1.rst``). The own proofs of the top's
survivors gained their second round (record ``top_mutants_2.rst``).

2 Runs
======

Every run below was made from a clean clone with an empty build folder.
``make`` built both levels of commit ``51d2504`` in 739 s on 8 threads, and
its final DEF files equal those of the working build byte for byte. The
clone was then brought to commit ``2700458``, which changes only records,
the pending list and the tool notes, before ``make signoff`` on 6 threads
and ``make release-runs`` on 4 threads. The lock check is N/A in a clone
outside the project's folder; ``signoff lock`` in the project's own folder
printed ``LOCK PASS``.

The table gives each run with its commit, its threads and its wall time.

.. table:: Runs of the release

   =====  ======================================  =======  =======  ======  =====================================
   Run    What                                    Commit   Threads  Time    Verdict
   =====  ======================================  =======  =======  ======  =====================================
   --     ``make`` from an empty build folder     51d2504  8        739 s   both levels to GDS and views
   S6     engine, whole run                       2700458  6        1284 s  SIGNOFF PASS
   SR1    engine, release bars                    2700458  4        1775 s  SIGNOFF PASS
   TS10   top, whole run                          2700458  6        4385 s  SIGNOFF FAIL: equiv, rtl, record;
                                                                            open: mutants
   --     own checks, proofs, BIST gate runs      2700458  (beside  --      all pass but proof step 00
                                                           TS10)
   TS11   top, whole run                          7e0ba0b  8        3725 s  SIGNOFF OPEN: mutants
   TSR1   top, release bars                       7e0ba0b  8        3901 s  SIGNOFF FAIL: mutants
   H2     ``make handoff`` after run TS11         7e0ba0b  --       140 s   24 views, every read passes
   CI     ``bash .ci/run``, empty home folder     2700458  --       1583 s  14 passed, 0 failed
   =====  ======================================  =======  =======  ======  =====================================

Run TS10 failed its equivalence and RTL checks on the 32 engine scan
inputs alone, and its record check on the setup slack and wire length
that the new layout moved (``setup_slack_ns: 0.10523, recorded as
0.064879``). The balanced stitch drives each engine's scan input from the
last of the 72 top flops in front of it, where the synthesized netlist and
the RTL drive it from a scan pin. An engine reads that input only while
``scan_en`` is 1, and the functional comparison holds ``scan_en`` at 0, so
the configuration now holds the engines' scan inputs at 0 as well, with
its reason. A check of that comparison alone on the same layout proved all
360 macro inputs, 133 outputs and 5,597 registers. The two moved figures
were written to ``runs/signoff.csv`` by ``--record`` on the slack and
routing checks. Runs TS11 and TSR1 repeat the top on the same layout.
A first top run at the release bars beside run TS10 was stopped when
TS10 failed. Run TSR1 beside run TS11 was killed by the machine's
out-of-memory handler after 601 s (a Python process of 11.5 GB), and its
repeat alone on 8 threads is run TSR1.

3 Engine
========

Run S6 repeats run S5 on the same layout and the bench of commit
``947c277`` and ended with SIGNOFF PASS. Its figures equal those of run
S5 and lie within the record's 2%.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1284 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lvd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst hold path at FF is a scan shift between two issue-order
registers (+0.012 ns), and the worst setup path at SS runs from the
shuffle's list register into an ACS margin register (+0.147 ns). The
mutants check caught 29 of 30 over all modules and 14 of 20 in control
logic, with the same survivors as run S5.

Run SR1, at the release bars, read 40 of the die's 196 windows in drc as
run S6 did, and ended with SIGNOFF PASS in 1,775 s.

4 Top
=====

Run TS11 ended with SIGNOFF OPEN: every check passed but mutants, whose
score of 23 of 30 (bar 26, 18 of 20 in control logic) stands in the pending
list with its 'tool:' reason. Its drc read 404 of the die's 2,016 windows
and found no violation. The table below gives its slack on extracted
wires, with the engines timed by their Liberty views, against run TS9.

.. table:: Slack of the top, runs TS9 and TS11 (ns)

   =============  ==========================  ==========================
   Figure         TS9, SS / TT / FF           TS11, SS / TT / FF
   =============  ==========================  ==========================
   Setup, func    +0.065 / +0.187 / +0.255    +0.105 / +0.216 / +0.267
   Hold, func     +0.019 / +0.012 / +0.006    +0.024 / +0.015 / +0.008
   Setup, shift   +4.869 / -- / --            +5.083 / +5.352 / +5.508
   Hold, shift    +0.019 / -- / --            +0.024 / +0.015 / +0.008
   =============  ==========================  ==========================

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, u_engine_*/scan_in* = 0
   PASS  ir           2 of 2 items passed, 1342 s
   OPEN  mutants      1 of 2 items passed, 2371 s
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN barisal_lvd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Drop was 1.176% on VDD and 1.177% on VSS against the top's share of 1.6%,
at 693.2 mW, with 282 VDD and 324 VSS feed points of 71 bumps. The column
at x = 625 um no longer counts and the VSS bump at (425, 75) um now does;
the worst points lie beside engines 7 and 3, away from both, so the drop
is that of run TS9 within 0.01 mV. The clock reaches the top's registers
at 619 ps on average at SS, with 22 ps of skew between them. The top's own
cells take 4,025.3 um2 (3,968.6 in run TS9), the scan stitch adding wire
(301,389 um against 273,722) and the flops in front of the engines.

The worst hold path at FF in run TS9 (+0.006 ns) was a scan hop in the
functional mode, from ``u_result.gen_column[3].u_pair.in_ready[0]`` to the
scan input of ``out_data[66]`` of the same unit, whose clocks come from
neighbouring leaf buffers. Such hops have no logic between the flops, so
their margin is the hold repair's own. In run TS11 the worst hold path at
FF is again a scan hop, from ``u_bist.status_shadow[98]`` to the scan
input of ``u_bist.u_tlr_sync.stage[0]`` (+0.008 ns), then a ``presetn`` input
path in the shift mode (+0.008 ns) and ``pwdata`` into the APB control
register (+0.010 ns in flat timing). The balanced chains moved the hops but
left the margin at the repair's level, and flat timing, with both levels'
netlists and parasitics, reads +7.9 ps at FF.

5 Review findings
=================

The five findings of a reading of the layouts of runs S5 and TS9 were
answered as follows.

.. table:: Answers to the review findings

   ====  ====================================  =========  ====================================================
   Item  Finding                               Answer     Run or document
   ====  ====================================  =========  ====================================================
   F1    top chains twice an engine chain      fixed      chains of 147 to 1,465 flops, longest 2.7% above
                                                          the mean; scan shift through all 35 chains passes
                                                          on the final netlists (section 6)
   F2    top at 18,295 cells against 11,000    fixed      specification, Section 13.4: cells by unit from the
                                                          synthesized and final netlists, plan corrected to
                                                          18,300 synthesized and 28,400 placed cells, each
                                                          unit with registers beyond its function named
   F3    engine SLVT share from synthesis      fixed      taken from the final routed netlist by the
                                                          ``slvt-share`` check: 51 of 31,968 cells, 0.2%
   F4    feed points hand-copied, column       fixed      the column at x = 625 um does not feed the block;
         at x = 625 um in doubt                           feed points generated from the layout's list;
                                                          IR run again in runs TS10 and TS11
   F5    worst hold +6 ps at FF at the top     answered   section 4: the worst hold paths are scan hops
                                                          between neighbouring flops on different clock
                                                          leaves, and the margin holds after F1
   ====  ====================================  =========  ====================================================

6 Own checks
============

The own checks ran beside run TS10 on the layouts of commit ``51d2504``,
each on its bad input as well. The lines below are their verdicts.

.. code-block:: text

   xcheck: PASS (0 unknown control outputs over 200 tck cycles after each reset, barisal_lvd; 34497 core, 7672 APB, 959 TAP samples)
   scan_shift: PASS (lvd_engine, 4 chains of 1392 to 1393 flops, 1393 pattern bits intact through each)
   scan_shift: PASS (barisal_lvd, 35 chains of 147 to 1465 flops, 1465 pattern bits intact through each)
   slvt_share: PASS (largest SLVT share 2.2% in build/barisal_lvd/final/barisal_lvd.v, limit 35%, 3 netlists)
   flat_timing: PASS func SS (setup 86.3 ps, hold 23.2 ps, engines 8, unannotated 0, engine pin skew 15.2 ps, ...)
   flat_timing: PASS func FF (setup 281.2 ps, hold 7.9 ps, engines 8, unannotated 0, engine pin skew 8.1 ps, ...)
   clean: BENCH PASS, exit 0, 39 s: +test=bist +seed=1
   fakeram7_256x32_bridge: BENCH PASS, exit 0, 17 s: +test=bist_faults +seed=1 +fault_fakeram7_256x32_bridge
   fakeregfile_32x46_couple: BENCH PASS, exit 0, 17 s: +test=bist_faults +seed=1 +fault_fakeregfile_32x46_couple
   fakeram_256x128_couple: BENCH PASS, exit 0, 16 s: +test=bist_faults +seed=1 +fault_fakeram_256x128_couple
   mutant_proof: FAIL 00 lvd_engine different (equal expected) 7 s
   mutant_proof: PASS 15m top_bist_mode_check holds (holds expected) 2 s
   mutant_proof: PASS 17b lvd_rf_write_data_masked equal (equal expected) 1 s
   PASS  keepout_bumps          71 bumps, 0 faults
   PASS  scan_balance           lengths 1392 1393 1393 1393

Every other proof step passed as expected (08, 10, 15a, 15b, 17a, 18, and
26 different). The engine's SLVT share of its final netlist is 51 of 31,968
cells, 0.2%. The bad inputs failed as they should: an unreset copy in the
X check, an open and a stuck chain in the scan shift, an SLVT netlist, a
slow and an unannotated flat timing, a clean BIST run with a planted
fault, and the hand-off reads of a LEF without a pin, a LEF with a pin on
the wrong edge, a Liberty without a pin, a GDS with an empty cell, an IR
map of another GDS and a manifest without a view. Flat timing at FF is
0.5 ps below the top's run, on the same scan hop.

7 Patience of the top's mutants check
=====================================

The top's mutants check was run once with ``patience = 4`` in a copy of
the configuration (849 s, three threads). It still did not try its own
analysis of the survivors, and printed the same note as run TS9.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 849 s
           note: survivors were not tried for differences that no output uses: the design is too large

8 Not checked
=============

- The drc check read 40 of the engine's 196 windows and 404 of the top's
  2,016, drawn by the command; the rest of each die was not checked.
- Survivor 0 of the top has no proof over the engine's ports, and
  survivor 106 of the engine rests on the bench's vectors (record
  ``eng_mutants_2.rst``).
- The lock check is N/A in a clone outside the project's folder. ``signoff
  lock`` in the project's folder passed on the same files.
- The shift-mode constraints that ``make handoff`` writes check their own
  output, but that check was not tried on a bad input.
- ``make signoff`` ends with an error while proof step 00 fails.
