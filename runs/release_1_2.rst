.. ============================================================================
.. release_1_2.rst: release 1.2 of both levels by metal alone
.. ============================================================================

==================================================
Runs R13 and T11: release 1.2 by metal alone
==================================================

1 Change
========

Release 1.2 makes one functional change at each level, by metal alone, on
the release 1.1 layouts (runs R12 and T10).

- Engine: result bit 95 is AMBIG, 1 when more than one of the four list
  paths matches the mask. The CRC checker already forms the four matches,
  and the register of bit 95 already existed, loading 0 on select.
- Top: CTRL.ENABLE resets to 0, on the APB side and on the core side of
  its crossing, so that the block takes no candidate before the start-up
  write. VERSION reads 0x12 and the IDCODE version 3. The top carried bit
  95 through its result merge in release 1.1 already.

No register was added at either level, so the clock trees, the scan chains
and their lengths stay as they are. The specification's section 14.5 gives
the gate-level change with the spares used and their distances.

2 Process
=========

``eco/release_1_2/`` holds the RTL, model and bench patches, the change
list of each level and the pins whose slack this record gives. ``make``
copies the project into ``build/release_1_2``, applies the patches there,
and runs the copy's model, vectors, lint, benches and synthesis. The
metal-only stage then applies each change list to the level's release 1.1
final database, and the copy writes the engine's views and GDS from the
engine's result, and the top's GDS with the engine's 1.2 GDS merged. The
top's 1.2 layout reads the engine's 1.2 views. Nothing under ``rtl/``,
``model/`` or ``tb/`` changes.

The copy synthesizes its patched RTL with the operators built as the
release 1.1 synthesis built them. A first synthesis without that came out
with 27,280 engine cells in place of 26,404 and left five registers of
``u_softbuf`` undecided in the sign-off equivalence check.

The base flows rebuild the release 1.1 layouts byte for byte. From an empty
build folder, the final DEF files have the SHA-256 digits ``dc73d7c4``
(engine) and ``c854e11f`` (top), as release 1.1's clean clone had, and the
top's database ``a53236c7``. The GDS files are now written without time
stamps, and a second write gives the same bytes (engine ``f0c88924``, top
``61e89c63``). Before that change only their time stamps differed.

3 Directed cases
================

Each directed case of the bench patch fails on the release 1.1 RTL and
passes on the patched RTL. The runs below used the patched benches and
vectors with the RTL patch taken off and put back. On the 1.1 RTL the
engine's ``ambig`` run and the top's ``smoke`` and ``ambig`` runs fail, as
do the top's runs that read a version field (workload, burst, k24, resets,
apb and bist).

.. table:: Directed cases

   ====================================  ======================  ============
   Case                                  Run                     1.1 / 1.2
   ====================================  ======================  ============
   (a) two matching list paths, engine   engine ``ambig``        fail / pass
   (a) two matching list paths, top      top ``ambig``           fail / pass
   (b) ``llr_ready`` low until ENABLE    top ``smoke``           fail / pass
   (c) ID and IDCODE version reads       top ``smoke``           fail / pass
   ====================================  ======================  ============

On the 1.1 RTL:

.. code-block:: text

   FAIL cycle 1652 candidate 0: result 380000c000000097be94e342, expected b80000c000000097be94e342, differs in AMBIG
   [1438.007 ns] ERROR record 0 tag 0: result 250000c0000000000005940a, expected a50000c0000000000005940a: AMBIG 0/1
   [99.229 ns] ERROR register 0x004 reads 0000ff01, expected 0000ff00 (mask ffffffff)
   [114.229 ns] ERROR ID at start reads 4c560118: VERSION (bits 11:4) is 11, expected 12
   [3531.371 ns] ERROR IDCODE loaded reads 2b1d0001: version (bits 31:28) is 2, expected 3
   [3532.242 ns] ERROR llr_ready 1 after reset, before any CTRL write

On the 1.2 RTL:

.. code-block:: text

   AMBIG set on 24 of 32 results (75.0%)
   [9820.502 ns] AMBIG set on 32 of 42 results (76.2%)
   [114.229 ns] ID reads 4c560128, expected 4c560128
   [3531.371 ns] IDCODE reads 3b1d0001, expected 3b1d0001
   [5197.631 ns] llr_ready low for 1500 cycles with LLRs offered in 1500, after reset, before any CTRL write
   [6875.241 ns] llr_ready low for 1500 cycles with LLRs offered in 1500, after a CTRL write with ENABLE = 0

The sustained runs report ``AMBIG set on 0 of 120 results (0.0%)`` at both
levels, as the model gives for the workload vectors. Taken as random
words, the three other paths of a list match a 16-bit CRC about once in
22,000 decoded results, so 120 results are too few to show one. Every
ambiguous vector has DIST = 0 and a released rank of 0 or 1. Ambiguity at
rank 2 or 3, or with DIST above 0, is not exercised, because a larger lean
between the two words pushed the losing path out of the list.

4 Layouts
=========

The metal-only stage ran on each level's release 1.1 final database. It
added, removed, resized and moved no cell, and the router and antenna
checks found nothing.

.. code-block:: text

   lvd_engine:  nets touched: 19
                nets whose wires changed: 21, 2 of them untouched by the changes
                spares used: 8
                router violations: 0, antenna violations: 0
                cells added, removed, resized or moved: none of 84597
   barisal_lvd: nets touched: 14
                nets whose wires changed: 13, 0 of them untouched by the changes
                spares used: 2
                version id: 0x11 to 0x12, bits changed: 2
                version idcode: 0x2 to 0x3, bits changed: 1
                router violations: 0, antenna violations: 0
                cells added, removed, resized or moved: none of 164402

The engine's two untouched nets, ``_00166_`` and ``_11190_``, pass beside
the rerouted ones and were moved by the router. The engine's abstract is
the same as release 1.1's, byte for byte, so the top's floorplan, pins and
channels hold. Its timing views differ in the arcs of ``res_data`` by less
than a picosecond and in the minimum period (973.4 ps to 1,014.5 ps at SS),
which the AMBIG gates set.

5 Runs
======

Runs P1 and TP1 were made in the working folder on the same layouts, with
``--record``, and ran the design, bench, size, placement, routing, power,
timing, frozen and goals groups alone, to write the release 1.2 figures
into ``runs/signoff.csv``. Every other run below was made from a clean
clone of commit ``024d1ef`` with an empty build folder, on the 15-core
machine. ``make`` built both releases in 1,133 s on 8 threads, with CI
beside it, and its final DEF files equal those of the working build byte
for byte, release 1.1's and release 1.2's. ``make signoff`` then ran on 5
threads. The engine's release run started when the engine's 1.2 whole run
had ended, and the top's, started by hand, when the engine's release run
had ended, so that no more than three sign-off runs shared the machine.

.. table:: Runs of release 1.2

   =====  ======================================  =======  ========  =====================================
   Run    What                                    Threads  Time (s)  Verdict
   =====  ======================================  =======  ========  =====================================
   P1     engine 1.2, part, working folder        5        636       SIGNOFF PARTIAL, 12 passed
   TP1    top 1.2, part, working folder           5        1,256     SIGNOFF PARTIAL, 12 passed
   --     ``make`` from an empty build folder     8        1,133     both releases to GDS and views
   S9     engine 1.1, whole run                   5        1,832     SIGNOFF PASS
   S10    engine 1.2, whole run                   5        1,853     SIGNOFF PASS
   TS14   top 1.1, whole run                      5        --        stopped out of memory, no verdict
   TS15   top 1.2, whole run                      5        8,308     SIGNOFF OPEN: mutants
   --     own checks of both releases, beside     --       --        all pass but proof step 00
          TS14 and TS15
   SR3    engine 1.2, release bars                5        2,742     SIGNOFF PASS
   TSR3   top 1.2, release bars                   5        7,326     SIGNOFF FAIL: mutants alone
   --     ``make signoff``, all of the above but  5        10,341    ends with an error: proof step 00
          P1, TP1, SR3 and TSR3                                      and run TS14
   H4     ``make handoff``, release 1.2           --       181       24 views read back, manifest
   =====  ======================================  =======  ========  =====================================

The times are wall times with two or three runs side by side, so each is
longer than the run alone would take.

6 Engine
========

Runs S10 and SR3 give SIGNOFF PASS for the engine's release 1.2
configuration, with its frozen table met: no cell added, removed, resized
or moved, 22 nets rerouted, base layers, placement, clock tree, ports,
pins, pin order and outline as in release 1.1, and the netlist changed
only at the nine cells that the table names. Equivalence of the final
netlist with the patched RTL's synthesis and the RTL check both pass.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 218 s
           note: netlist: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  ir           2 of 2 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lvd_engine-release_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The mutants check drew the same 30 and 20 mutants as for release 1.1 and
caught 29 and 14 (bar 14), with the same survivors. Run S9, release 1.1's
engine from the same clone, also gave SIGNOFF PASS.

7 Top
=====

Run TS15 ends with SIGNOFF OPEN: every check passes but mutants, which
the 'tool:' row of ``signoff/pending`` keeps open, as in release 1.1. The
frozen table is met (no cell removed, resized or moved, 14 nets rerouted,
base layers, placement, clock tree, ports, pins, pin order and outline as
in release 1.1). Equivalence with the patched RTL's synthesis, the RTL
check, the crossings with the ENABLE registers' new reset input, and the
levels check on the engine's run S10 all pass.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 420 s
           note: netlist: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  rtl          6 of 6 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 3405 s
   OPEN  mutants      1 of 2 items passed, 5364 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  drc          3 of 3 items passed, 8305 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN barisal_lvd-release_1_2 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

The mutants check drew the same mutants as for release 1.1 and left the
same nine survivors (0, 8, 10, 15, 17, 18, 26, and 92 and 102 in control
logic), with the same note that they were not tried for differences that
no output uses. Run TSR3, at the release bars, passed the same 29 checks and failed on
mutants alone, which a release does not allow open.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4939 s
   PASS  drc          3 of 3 items passed, 7324 s
   SIGNOFF FAIL barisal_lvd-release_1_2 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

The frozen check of the top counts three cells as added. Its netlist item
names them: ``u_revision.u_id_version_0.g_high.u_tie_opposite``,
``u_revision.u_id_version_1.g_low.u_tie_opposite`` and
``u_revision.u_tap_version_0.g_low.u_tie_opposite``, the opposite tie cells
of the three revision bits that change (ID VERSION bits 0 and 1 and the
IDCODE version bit 0). Release 1.1 places them with no connection, so the
netlist that the check writes from the start has no entry for them, and
they appear once they drive the bits. Placement and base layers, which
read every placed cell, pass, so none was placed anew. The trial's run MS4
made the same version change, and its three added cells are these. The
top's configuration names them under ``except`` and bounds cells_added at
3 for that reason.

8 Own checks
============

The own checks ran on the release 1.2 netlists in the clone's copy,
beside the top runs, and the lines below are theirs. Scan shift passes through every chain at both levels (4 chains
of 1,392 and 1,393 flops in the engine, 35 chains of 147 to 1,465 flops at
the top, the same as release 1.1), the four-state check finds no unknown
control output after any reset, and the BIST gate simulation passes with
each planted macro fault reported. Each check fails on its bad input.

.. code-block:: text

   scan_shift: PASS (barisal_lvd, 35 chains of 147 to 1465 flops, 1465 pattern bits intact through each)
   xcheck: PASS (0 unknown control outputs over 200 tck cycles after each reset, barisal_lvd; ...)
   flat_timing: PASS func SS (setup 96.5 ps, hold 22.1 ps, engines 8, unannotated 0, engine pin skew 15.3 ps, ...)
   flat_timing: PASS func FF (setup 266.4 ps, hold 6.1 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, ...)
   flat_timing: PASS shift FF (setup 5497.2 ps, hold 3.4 ps, engines 8, unannotated 0, engine pin skew 9.0 ps, ...)
   clean: BENCH PASS, exit 0, 87 s: +test=bist +seed=1
   PASS  spares_used            8 in use, 8 named by eco/release_1_2/engine.changes
   PASS  spare_kinds_reach      13 kinds left of 13, beyond the reach:

The floorplan check of each 1.2 layout passes. It holds the spares that
the change list names to exactly those in use, and gives the free spares
of each cluster with the reach of each kind that is left: every kind is
still free in every cluster, so the reach of the specification's section
14.2 holds for each kind (engine at most 26.89 um of 30, top 42.12 um of
50). It fails with an unused spare added to the change list, and on the
top's 1.2 layout when asked for the release 1.1 version.

9 Slack of the change
=====================

``make r12-eco-pins`` gives the worst slack through each pin and net that
the change touches, from flat timing of both levels' final netlists and
parasitics (setup at SS, hold at FF, functional mode), on each release's
layouts. The spares of release 1.1 drive nothing, so no path runs through
them there.

.. table:: Slack through the changed pins and nets (ps)

   ==================================================  =========  =========  =========  =========
   Pin or net                                          Setup 1.1  Setup 1.2  Hold 1.1   Hold 1.2
   ==================================================  =========  =========  =========  =========
   ``u_engine_*/u_crc.result_data[95]$_DFFE_PP_/D``    729.7      462.1      58.2       76.6
   ``u_engine_*/spare_traceback_4_nor2_0/Y``           --         635.9      --         101.1
   ``u_engine_*/spare_traceback_4_nand2_0/Y``          --         623.4      --         101.7
   ``u_engine_*/spare_traceback_4_inv1_0/Y``           --         462.1      --         98.9
   ``u_engine_*/spare_traceback_4_nand2_1/Y``          --         462.1      --         105.9
   ``u_engine_*/spare_traceback_4_aoi21_0/Y``          --         462.1      --         101.1
   ``u_engine_*/spare_traceback_4_oai21_0/Y``          --         462.1      --         81.1
   ``u_engine_*/spare_traceback_4_nand2_2/Y``          --         462.1      --         81.1
   ``u_engine_*/spare_traceback_4_oai21_1/Y``          --         462.1      --         76.6
   ``u_engine_*/res_data[95]``                         621.6      621.6      50.8       50.8
   ``u_engine_*/net976`` (net)                         168.3      144.3      80.8       87.7
   ``u_engine_*/_10894_`` (net)                        174.3      159.2      82.3       86.7
   ``u_engine_*/_10906_`` (net)                        169.8      150.9      89.8       81.1
   ``u_engine_*/_10888_`` (net)                        170.9      96.5       82.9       94.5
   ``u_engine_*/net843`` (net)                         497.0      491.0      81.2       81.9
   ``u_engine_*/_00216_`` (net)                        838.1      802.9      35.6       44.3
   ``u_apb.ctrl_enable_q$_DFFE_PP_/D``                 2012.7     1945.9     12.4       41.1
   ``spare_bay_0_ao22_0/Y``                            --         1945.9     --         41.1
   ``u_apb.u_ctrl_cdc.dst_data[0]$_SDFFE_PP1P_/D``     526.9      391.8      36.6       82.4
   ``spare_spine_3_ao22_0/Y``                          --         391.8      --         82.4
   ``net4018`` (net)                                   2012.7     1945.9     12.4       41.1
   ``net1094`` (net)                                   3734.2     3732.6     124.7      125.1
   ``_18687_`` (net)                                   526.9      391.8      36.6       82.4
   ``net1914`` (net)                                   291.9      291.3      136.3      119.5
   ==================================================  =========  =========  =========  =========

The worst of the change is the net of match 3 (``_10888_``), which gained
the inverter of cluster ``spare_traceback_4`` 13.4 um from its NOR4xp25
driver. Its worst path, from the CRC remainder through the distance sum to
``u_crc.result_data[81]``, lost 74 ps and is now the engine's worst setup
path: +0.111 ns in run S10 with a slew of 282 ps on that net, and +96.5 ps
in flat timing. Hold at FF is 41 ps or more through every changed pin
and net, and rose at both ENABLE registers (12.4 to 41.1 ps and 36.6 to
82.4 ps), whose new AO22 adds delay to the input.

10 Before and after
===================

The table compares the release 1.1 runs (S9, TS14) with the release 1.2
runs (S10, TS15). Power is at TT on each level's workload.

.. table:: Release 1.1 against release 1.2

   ==================================  ============  ============  ============  ============
   Figure                              Engine 1.1    Engine 1.2    Top 1.1       Top 1.2
   ==================================  ============  ============  ============  ============
   Synthesized cells                   26,404        26,394        18,289        18,255
   Placed cells, taps and fill aside   32,689        32,689        28,547        28,547
   Spares used                         --            8             --            2
   Nets rerouted (frozen check)        --            22            --            14
   Nets rerouted (stage)               --            21            --            13
   Setup, func, SS (ns)                +0.148        +0.111        +0.107        +0.107
   Hold, func, FF (ns)                 +0.012        +0.012        +0.006        +0.006
   Hold, shift, FF (ns)                +0.012        +0.012        +0.005        +0.004
   Flat timing, func SS setup (ps)     --            --            +96.6         +96.5
   Flat timing, func / shift FF hold   --            --            +6.0 / +3.4   +6.1 / +3.4
   (ps)
   IR drop, VDD / VSS                  0.61% /       0.61% /       1.18% /       1.18% /
                                       0.65%         0.65%         1.18%         1.18%
   Power, TT (mW)                      85.74         85.74         693.06        693.05
   Wire length (um)                    316,090       316,198       299,367       299,448
   Whole run (s, threads)              1,832 (5)     1,853 (5)     6,161 (8)     8,308 (5)   
   Release run (s, threads)            3,660 (4)     2,742 (5)     5,908 (6)     7,326 (5)   
   ==================================  ============  ============  ============  ============

The release 1.1 engine figures are those of run S9, from the same clone.
The release 1.1 top figures are those of run TS13 (record
``release_1_1.rst``), because run TS14 did not finish; its layout is the
same file, byte for byte. The synthesized cell counts of release 1.2 are
those of the patched RTL's synthesis, which ``files.synth`` names, and the
layouts keep release 1.1's cells. The slack at each changed pin and net is
in Section 9. Every run shared the machine with others, so the times
compare only roughly.

11 Not checked or open
======================

- The top's mutant score stays open with its 'tool:' row: the command
  still notes that survivors were not tried for differences that no
  output uses, and its draw on the patched RTL has the same nine
  survivors as release 1.1's. The own proofs of those survivors were run
  on the patched RTL too (``make -C build/release_1_2 mutant-proofs`` in
  the working folder, beside this record): eight steps pass and step 00
  fails as in release 1.1. ``make signoff`` runs the proofs on release
  1.1's RTL alone.
- Run TS14, release 1.1's top in ``make signoff``, was stopped by the
  kernel's out-of-memory killer 28 minutes in (13:09 UTC), its process
  holding 13.7 GB, while the two top runs, the engine's release run SR3
  and the own checks shared the machine's 47 GB. The release runs had
  been started beside ``make signoff`` by hand, so the machine held three
  sign-off runs and the own checks at once. A second start beside TS15
  and TSR3 was stopped by a guard when free memory fell below 3 GB, and a
  third was stopped by hand to leave the machine to the release 1.2 runs.
  The last step of ``make signoff`` started it a fourth time, because the
  hand-off's bad-input reads (``handoff-bad``) want its report, and that
  start was stopped by hand too. Release 1.1's top therefore has no whole
  run from this clone, its IR maps were not drawn again and the bad-input
  reads did not run. Its layout is the same file as in run TS13. ``make
  handoff`` of release 1.2 ran after ``make signoff`` and passed every
  read. Run TS16 of ``release_1_2_tests.rst`` later gave release 1.1's top
  a whole run in the same clone, and the bad-input reads passed.
- ``make signoff`` ends with an error, from proof step 00, run TS14 and
  the steps that read its report.
- The drc check reads 40 of the engine's 196 windows and 404 of the top's
  2,016, drawn by the command.
- AMBIG at rank 2 or 3, or with DIST above 0, is not exercised, and the
  sustained runs hold no ambiguous candidate.
- The slack figures of Section 9 were made after the release runs, by a
  later commit's ``make r12-eco-pins`` on the same layouts in the working
  folder.
