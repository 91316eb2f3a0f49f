.. ============================================================================
.. release_1_2_clone.rst: release 1.2 from one clean clone, in one sequence
.. ============================================================================

====================================================================
Runs S12, S13, TS18, TS19, SR5 and TSR5: release 1.2 from one clone
====================================================================

1 Sequence
==========

The earlier runs of release 1.2 came from one clone brought from commit
``024d1ef`` to ``67e4ffe`` by a pull (``release_1_2.rst`` and
``release_1_2_tests.rst``). These runs come from a clean clone of commit
``d715a20``, whose release 1.2 vectors hold every pair of matching ranks
(``release_1_2_tests.rst``, Section 5), with an empty build folder, on the
15-core machine with 47 GB. The clone ran ``make`` on 8 threads, then
``make signoff``, ``make handoff`` and the release runs of both 1.2
configurations, every sign-off run on 5 threads. CI ran beside ``make``
for its first 14 minutes. The commits after ``d715a20`` change only
records and the README.

.. table:: Steps in the clone

   =====  ==============================================  ========  ==========================================
   Run    Step                                            Time (s)  Result
   =====  ==============================================  ========  ==========================================
   --     ``make``, empty build folder                    1,052     both releases to GDS and views
   S12    engine 1.1, whole run                           1,429     SIGNOFF PASS, 28 passed
   S13    engine 1.2, whole run                           1,442     SIGNOFF PASS, 29 passed
   --     own checks of both releases, beside S12, S13    --        all pass but proof step 00
   TS18   top 1.1, whole run                              5,757     SIGNOFF OPEN: mutants, 28 passed
   TS19   top 1.2, whole run                              5,859     SIGNOFF OPEN: mutants, 29 passed
   --     hand-off bad inputs and IR maps of both         --        every bad input fails as expected; the IR
                                                                    maps equal the committed ones
   --     ``make signoff``, all of the above              7,449     ends with an error from proof step 00
   --     engine 1.2, release bars, first start           --        stopped by hand after 16 minutes
   SR5    engine 1.2, release bars                        1,496     SIGNOFF PASS, 29 passed
   H6     ``make handoff``, release 1.2                   109       24 views read back, manifest
   TSR5   top 1.2, release bars                           5,544     SIGNOFF FAIL: mutants alone, 29 passed
   =====  ==============================================  ========  ==========================================

The times are wall times, from the creation and last write of each run's
log, and for the other steps from the clone's own time stamps. S12 and S13 ran side by side with the own
checks, and TS18 and TS19 side by side.

The engine's release run was started when S12 and S13 had ended, beside
TS18 and TS19 in their first checks. Free memory then fell to 4.2 GB (at
22:03 UTC, sampled every 10 s), with one top run's main process at
13.9 GB, the other's at 8.8 GB and the engine run's at 4.3 GB, so the
engine run was stopped by hand 16 minutes in to keep the top runs safe. It
was started again (SR5) when both top runs were in their drc check, with
32 GB free, and the least free memory until it ended was 22.6 GB. ``make
signoff`` leaves the two top runs the machine; a release run beside them
belongs in their drc check or after them.

2 Layouts
=========

The final databases equal those of the earlier clones, byte for byte. The
SHA-256 digits of the final DEF files are ``dc73d7c4`` (engine 1.1),
``c854e11f`` (top 1.1), ``52ed9158`` (engine 1.2) and ``01205e24`` (top
1.2), and those of the top's 1.1 database and GDS files ``a53236c7``
(database), ``f0c88924`` (engine GDS) and ``61e89c63`` (top GDS), as in
``release_1_2.rst``. The release 1.2 DEF files equal those of the working
build. The IR maps that ``make signoff`` drew for both releases equal the
committed pictures, byte for byte.

3 Verdicts and figures
======================

.. code-block:: text

   SIGNOFF PASS lvd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lvd_engine-release_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 3816 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   SIGNOFF OPEN barisal_lvd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN barisal_lvd-release_1_2 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults
   PASS  frozen       9 of 9 items passed, 219 s
   SIGNOFF FAIL barisal_lvd-release_1_2 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

.. table:: Figures of the runs

   ==================================  ============  ============  ============  ============
   Figure                              S12 (1.1)     S13, SR5      TS18 (1.1)    TS19 (1.2)
                                                     (1.2)
   ==================================  ============  ============  ============  ============
   Setup, func, SS (ns)                +0.148        +0.111        +0.107        +0.107
   Hold, func, FF (ns)                 +0.012        +0.012        +0.006        +0.006
   Hold, shift, FF (ns)                +0.012        +0.012        +0.005        +0.004
   IR drop (worst rail)                0.65%         0.65%         1.18%         1.18%
   Power, TT (mW)                      85.74         85.74         693.06        693.05
   Mutants, all                        29 of 30      29 of 30      23 of 30      23 of 30
   Mutants, control logic              14 of 20      14 of 20      18 of 20      20 of 20
   Nets rerouted (frozen check)        --            22            --            14
   ==================================  ============  ============  ============  ============

Every figure equals that of the earlier runs on the same layouts (S9 to
S11 and SR3 to SR4 for the engine, TS13 to TS17 and TSR3 to TSR4 for the
top). The top's frozen check counts three cells as added, the unconnected
opposite tie cells that ``release_1_2.rst`` names, and none moved,
removed or resized. The extended vectors caught no further mutant of the
command's draws, none of whose survivors lies in the AMBIG logic.

The sign-off command's note on the top's survivors is unchanged, so the
'tool:' row stays open, and the mutant score with it.

4 Own checks
============

The own checks of both releases ran in ``make signoff`` beside S12 and
S13. Every one passed but step 00 of the mutant proofs, which finds the
mutated engine different at its idle register files' pins (9 s) where the
row expects it equal; the steps that would settle it stay undecided, as the
pending row says. The release 1.2 figures:

.. code-block:: text

   scan_shift: PASS (lvd_engine, 4 chains of 1392 to 1393 flops, 1393 pattern bits intact through each)
   scan_shift: PASS (barisal_lvd, 35 chains of 147 to 1465 flops, 1465 pattern bits intact through each)
   xcheck: PASS (0 unknown control outputs over 200 tck cycles after each reset, barisal_lvd; 34497 core, 7672 APB, 959 TAP samples)
   flat_timing: PASS func SS (setup 96.5 ps, hold 22.1 ps, engines 8, unannotated 0, engine pin skew 15.3 ps, top flop mean 577.9 ps, engine flop mean 566.4 ps)
   flat_timing: PASS func FF (setup 266.4 ps, hold 6.1 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, top flop mean 326.3 ps, engine flop mean 322.6 ps)
   flat_timing: PASS shift FF (setup 5497.3 ps, hold 3.4 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, top flop mean 326.3 ps, engine flop mean 322.6 ps)
   ir_map: barisal_lvd VDD worst 8.233 mV (1.176%) at (578.98, 91.57) um, doc/images/ir_barisal_lvd_VDD.png
   ir_map: lvd_engine VSS worst 4.571 mV (0.653%) at (3.04, 103.20) um, doc/images/ir_lvd_engine_VSS.png
   mutant_proof: FAIL 00 lvd_engine different (equal expected) 9 s

The hand-off read every one of its 24 views back, the corner order of the
engine's Liberty views among them:

.. code-block:: text

   liberty: PASS lvd_engine, 3 corners, 165 port bits
   merged_gds: PASS barisal_lvd, 8 x lvd_engine merged, no empty reference but 96 kit black boxes
   manifest: PASS 24 views, 383873864 bytes

5 Not checked or open
=====================

- The top's mutant score and the own proof of survivor 0 stay open, as in
  ``release_1_2_tests.rst``.
- The lock check is N/A in the clone, which lies outside the project's
  folder; ``signoff lock`` in the project's folder passes.
- The figures of ``runs/signoff.csv`` were written by ``--record`` in runs
  P1 and TP1 on the same layouts, and equal those of these runs; these runs
  did not write it again.
