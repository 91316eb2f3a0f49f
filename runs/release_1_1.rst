.. ============================================================================
.. release_1_1.rst: ECO provision and release 1.1 of both levels
.. ============================================================================

========================================================
Runs R12 and T10: ECO provision and release 1.1
========================================================

1 Changes since release 1.0
===========================

Release 1.0 had no provision for a late fix by metal alone: neither level
carried spare cells, and the version that software reads was folded into
logic. Release 1.1 adds both.

- Spare cells. A stage of each level's placement inserts clusters of forty
  spare cells after global placement and before the clock tree, with every
  input on a tie-low cell, outputs open and all ``dont_touch``. The engine
  carries 16 clusters (640 spares, 128 tie cells) and the top 14 (560 and
  112). The specification's section on ECO provision derives the count
  (2% of each level's placed cells) and the reach (30 um in the engine,
  50 um at the top). The floorplan check holds both levels to the count,
  the mix, the ties and the reach, and fails with one cluster removed
  (``FAIL spare_clusters 15 clusters of 16 planned``, ``FAIL spare_reach
  farthest of 5571 registers 41.88 um from a cluster``).
- Revision cells. The RTL change of this release drives the ID register's
  VERSION field and the IDCODE's version field from one tie cell per bit,
  and the top's spare stage places the opposite tie cell beside each. The
  top bench checks both reads field by field.
- The top's scan stitch now counts the engine's chain length without the
  engine's spare flops (1,393, not 1,417), and no longer overwrites a
  setting of the same name, which had hidden the engines from the first
  spare stage of run T10. That first run was stopped in its detailed route
  and repeated from placement.

The engine's RTL did not change, and its layout differs from run R11's
only by the spares.

2 Runs
======

Runs S7 and TS12 were made in the working folder on the layouts of
commit ``f70f3ff``, with ``--record``. Every other run below was made from a
clean clone with an empty build folder. ``make`` built both levels of commit
``f70f3ff`` in 873 s on 8 threads, and its final DEF files and spare
reports equal those of the working build byte for byte. The clone was then
brought to commit ``2bfde3d``, which adds only the sign-off record, before
``make signoff`` on 8 threads. The release runs were started by hand as
soon as the runs they read had ended, on fewer threads beside the others.
The machine has 15 cores. ``make signoff`` runs the engine's whole run
alone, then the top's whole run beside the own checks, proofs and BIST gate
simulations (``make -j 2``), then the hand-off reads and the IR maps.

The table gives each run with its commit, its threads and its wall time.

.. table:: Runs of release 1.1

   =====  ======================================  =======  =======  ========  =====================================
   Run    What                                    Commit   Threads  Time (s)  Verdict
   =====  ======================================  =======  =======  ========  =====================================
   S7     engine, whole run, working folder       f70f3ff  6        1,906     SIGNOFF PASS
   TS12   top, whole run, working folder          f70f3ff  8        5,062     SIGNOFF OPEN: mutants
   --     ``make`` from an empty build folder     f70f3ff  8        873       both levels to GDS and views
   S8     engine, whole run                       2bfde3d  8        1,560     SIGNOFF PASS
   TS13   top, whole run                          2bfde3d  8        6,161     SIGNOFF OPEN: mutants
   --     own checks, proofs, BIST gate runs      2bfde3d  (beside  --        all pass but proof step 00
                                                           TS13)
   SR2    engine, release bars                    2bfde3d  4        3,660     SIGNOFF PASS
   TSR2   top, release bars                       2bfde3d  6        5,908     SIGNOFF FAIL: mutants
   --     ``make signoff``, all of the above but  2bfde3d  8        7,774     ends with the error of proof step 00
          SR2 and TSR2
   H3     ``make handoff`` after run TS13         2bfde3d  --       140       24 views, every read passes
   =====  ======================================  =======  =======  ========  =====================================

Runs S7 and TS12 shared the machine with the top's layout flow, the own
checks and the clean clone's ``make``, and runs SR2 and TSR2 with run TS13
and a trial sign-off run of the metal-only change (record
``eco_trial_1.rst``), which was stopped when the machine's free memory
fell to 1.5 GB with four sign-off runs side by side. Their times are
therefore longer than each run alone would take.

3 Engine
========

Runs S7, S8 and SR2 ended with SIGNOFF PASS. The spares changed no check's
verdict: equivalence, RTL, structure, gate simulation, scan shift and BIST
pass with them in, and none needed a new entry in the configuration. The
spare flops' clock pins are tied, so they are no sinks of the clock tree and
no timing endpoints.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lvd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mutants check caught 29 of 30 over all modules and 14 of 20 in control
logic, with the same survivors as release 1.0, since the engine's RTL is
unchanged.

4 Top
=====

Runs TS12 and TS13 ended with SIGNOFF OPEN: every check passed but
mutants, 23 of 30 (bar 26) and 18 of 20 in control logic, with the same
survivors as release 1.0 (0, 8, 10, 15, 17, 18, 26, and 92 and 102 in
control logic). The RTL change moved no mutant of the draw. The
equivalence and RTL checks compared the revision tie cells as constants.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN barisal_lvd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Run TSR2, at the release bars, passed the same 28 checks and failed on
mutants alone, which a release does not allow open.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4238 s
   SIGNOFF FAIL barisal_lvd (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The worst hold of the top's sign-off, +4.5 ps at FF in shift mode, runs
from the ``scan_in[33]`` port to the first flop of chain 33, and the worst
functional hold, +5.7 ps at FF, from ``pwdata[13]`` to a CTRL register.
Both are input paths whose budgets the specification sets. Flat timing of
both levels' final netlists and parasitics gave setup +96.6 ps at SS and
hold +6.0 ps at FF in functional mode, and hold +3.4 ps at FF in shift
mode.

.. code-block:: text

   flat_timing: PASS func SS (setup 96.6 ps, hold 24.9 ps, engines 8, unannotated 0, engine pin skew 15.3 ps, ...)
   flat_timing: PASS func FF (setup 266.4 ps, hold 6.0 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, ...)
   flat_timing: PASS shift FF (setup 5497.3 ps, hold 3.4 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, ...)
   scan_shift: PASS (barisal_lvd, 35 chains of 147 to 1465 flops, 1465 pattern bits intact through each)
   check_floorplan: 0 failed (engine and top; spare_reach 25.53 um of 30 and 39.72 um of 50)

5 Before and after
==================

The table compares the release 1.0 runs (S6, TS11) with the release 1.1
runs (S8, TS13). Placed cells leave out taps and fill. Utilization is the
sign-off command's, cells and macros over the core. Power is at TT on
each level's workload.

.. table:: Release 1.0 against release 1.1

   ==================================  ===================  ===================  ===================  ===================
   Figure                              Engine 1.0           Engine 1.1           Top 1.0              Top 1.1
   ==================================  ===================  ===================  ===================  ===================
   Synthesized cells                   26,404               26,404               18,295               18,289
   Placed cells                        31,968               32,689               28,398               28,547
   of which spares and ties            --                   640 + 128            --                   560 + 112 (+ 12)
   Cell area (um2)                     4,314.3              4,406.5              4,025.3              4,037.6
   of which spares and ties (um2)      --                   96.1                 --                   84.1
   Utilization                         55.7%                56.2%                73.3%                73.3%
   Setup, func, SS (ns)                +0.147               +0.148               +0.105               +0.107
   Hold, FF, worst mode (ns)           +0.012               +0.012               +0.008               +0.005
   Flat timing, setup / hold (ps)      --                   --                   +86.3 / +7.9         +96.6 / +3.4
   IR drop, VDD / VSS                  0.61% / 0.65%        0.61% / 0.65%        1.18% / 1.18%        1.18% / 1.18%
   Power (mW)                          85.74                85.74                693.15               693.06
   Wire length (um)                    313,271              316,090              301,389              299,367
   Whole run (s, threads)              1,284 (6)            1,560 (8)            3,725 (8)            6,161 (8)
   Release run (s, threads)            1,775 (4)            3,660 (4)            3,901 (8)            5,908 (6)
   ==================================  ===================  ===================  ===================  ===================

The top's twelve further cells are the opposite tie cells of the revision
bits. Its synthesized netlist has six cells fewer than release 1.0's, the
twelve revision tie cells included.
Release 1.0's flat hold (+7.9 ps) was the functional figure, and its
functional hold is +6.0 ps now. Release 1.0's runs had less company on the
machine, so the times compare only roughly.

6 Not checked or open
=====================

- The top's mutant score stays open as in release 1.0, with its 'tool:'
  row, and step 00 of the own proofs still fails, so ``make signoff`` ends
  with an error.
- The drc check read 40 of the engine's 196 windows and 404 of the top's
  2,016.
- The spares' own function is not simulated: their inputs are tied and
  their outputs open, and the stage that uses them is tried in record
  ``eco_trial_1.rst``.
