.. ============================================================================
.. release_1_2_tests.rst: release 1.2 bench additions and later runs
.. ============================================================================

=====================================================================
Release 1.2: bench additions and runs S11, SR4, TS16, TS17 and TSR4
=====================================================================

1 Change
========

After release 1.2 the patched bench and vectors of ``eco/release_1_2``
gained three sets of cases, and the layouts stayed as released. The
release 1.1 bench under ``tb/`` is unchanged.

- The top's ``apb`` run drives transfers to another slave of the bus.
  PENABLE is common to every slave and PSEL is not, so the block sees the
  access phase with ``psel`` low, here with none to three wait states. The
  run writes every register and an unmapped address in that way, with data
  that differ from the contents, and requires every register to read back
  as before. Foreign reads are followed at once by transfers of the block.
- The top's ``lists`` run picks the records of its file whose start window
  wraps past step K-1, the case for which the engine keeps the first five
  margins of the traceback and replays them, and sends a copy of each to
  every engine in turn, pinned by ENGINE_MASK. Every result is compared
  whole with the model's.
- The generator adds ambiguous candidates whose pair of matching paths lies
  lower in the list: AMBIG at rank 2, AMBIG at rank 1 with DIST above 0,
  and single matches at ranks 2 and 3. The engine's ``ambig`` run counts
  the released ranks, AMBIG and DIST from the words the engine returns.
  AMBIG cannot be set at rank 3, since that rank is released only when
  ranks 0 to 2 fail the CRC.

.. table:: Ambiguous vector files

   ================  =====  =====  ===========================  ======================
   File              Items  Ambig  AMBIG at rank 0 / 1 / 2 / 3  AMBIG with DIST above 0
   ================  =====  =====  ===========================  ======================
   ``eng_ambig``     56     40     18 / 12 / 10 / 0             15
   ``top_ambig``     66     48     17 / 23 / 8 / 0              16
   ================  =====  =====  ===========================  ======================

Each addition was seen to fail on a copy of the RTL with one change: psel
held at 1 in the APB access decode (survivor 102 of the top's draw), the
kept-margin count of engine 7 stuck as in survivor 92, and AMBIG forced to
0, or to 1, whenever RANK is 2 or more. The old vectors passed both AMBIG
copies. On the patched copy every run of both benches passes, and the
vector check passes.

.. code-block:: text

   [1089.229 ns] ERROR register 0x004 reads 00000000 after writes to another slave, 0000ff01 before
   [28027.570 ns] ERROR record 111 (copy of 22) tag 15: result 3038000f000000007ec24454, expected 300007cf00000000a9bd0614: INFO 000000007ec24454/00000000a9bd0614 PASS 0/1 RANK 0/3 DIST 0/3
   FAIL cycle 45732 candidate 32: result 2100...892e, expected a100...892e, differs in AMBIG

The hand-off's Liberty read now also requires every clock-to-output arc of
the engine to be faster in the typical view than in the slow one, and
faster again in the fast one. A view written with several corners loaded
can carry the slow delays under the fast name and hide hold misses at the
top. The engine's views of both releases are written one corner a session
and pass, and a fast view that is the slow one fails.

.. code-block:: text

   corner order   .../lvd_engine_typical.lib against .../lvd_engine_slow.lib: 116 clock-to-output arcs, delay ratio 0.670 to 0.693, 0 not faster
   corner order   .../lvd_engine_fast.lib against .../lvd_engine_typical.lib: 116 clock-to-output arcs, delay ratio 0.708 to 0.755, 0 not faster
   liberty: PASS lvd_engine, 3 corners, 165 port bits

2 Runs
======

The runs used the clean clone of release 1.2 (commit ``024d1ef``, whose
layouts are release 1.2's). TM1 and TS16 started there, and the clone was
then brought to commit ``67e4ffe`` by a pull, which changes none of TS16's
inputs. ``make release-1-2`` then rebuilt the patched copy's model, vectors, lint and
benches in 142 s, and no layout stage ran again: the final DEF, GDS and
views of both levels kept their files. Every run took 5 threads on the
15-core machine, with others beside it, so the times compare only
roughly.

.. table:: Runs after release 1.2

   =====  =====================================  ========  ==========================================
   Run    What                                   Time (s)  Verdict
   =====  =====================================  ========  ==========================================
   TM1    top 1.2, mutants alone, old bench      699       SIGNOFF PARTIAL, mutants open (23 of 30)
   TS16   top 1.1, whole run                     6,988     SIGNOFF OPEN: mutants
   S11    engine 1.2, whole run                  1,881     SIGNOFF PASS
   SR4    engine 1.2, release bars               1,925     SIGNOFF PASS
   --     top 1.2, whole run, first start        --        stopped out of memory after 18 minutes
   TS17   top 1.2, whole run                     6,552     SIGNOFF OPEN: mutants
   TSR4   top 1.2, release bars                  6,793     SIGNOFF FAIL: mutants alone
   --     hand-off bad inputs and IR maps, 1.1   47        every bad input fails as expected
   H5     ``make handoff``, release 1.2          148       24 views read back, manifest
   =====  =====================================  ========  ==========================================

The first start of the top's 1.2 whole run was stopped by the kernel's
out-of-memory killer (its main process at 12.4 GB) 18 minutes in, beside
TS16 in its drc check and TSR4, so that three top runs shared the 47 GB.
It was started again once TS16 had ended. ``make signoff`` now runs the
own checks beside the two engine runs and gives the two top runs the
machine alone. That first step (``make -j 3 signoff-engines
signoff-own-both``) ran in the clone at commit ``b646e66`` in 1,623 s. Both
engine runs ended with SIGNOFF PASS, and the own checks of both releases
passed but proof step 00, as before. The used memory, sampled every 5 s
over its last 15 minutes only, stayed under 10.1 GB.

3 Mutants
=========

The sign-off command's note on the top's survivors was tried again under
signoff 1.6d, alone on the machine (TM1), and within TS16. Both drew the
same 30 and 20 mutants as before, caught 23 of 30, and gave the same note
that survivors were not tried for differences that no output uses, so the
'tool:' row stays. With the bench additions, TSR4 and TS17 catch both
control-logic survivors, 92 in the ``lists`` run and 102 in the ``apb``
run.

.. code-block:: text

   92,control,caught,test=lists,"rtl/engine/eng_startsel.sv:128: bit 1 of 'kept_count + 3'd1' stuck at 1, ..."
   102,control,caught,test=apb,"rtl/top/top_apb.sv:160: u_apb.psel stuck at 1 in 'psel && penable', ..."

.. table:: Top mutants, release 1.2

   ==========================  =================  =================
   Figure                      TS15 (old bench)   TS17, TSR4
   ==========================  =================  =================
   All modules (bar 26 of 30)  23 of 30           23 of 30
   Control logic (bar 14)      18 of 20           20 of 20
   ==========================  =================  =================

The mutants check took 4,181 s in TS17 and 4,143 s in TSR4. The engine's
runs S11 and SR4 caught 29 of 30 and 14 of 20 in control logic, as S10
did, and every other figure of the four runs equals that of S10 and TS15:
setup +0.111 ns (engine) and +0.107 ns (top) at SS, hold +0.012 ns and
+0.006 ns at FF, 22 and 14 nets rerouted, and the record check passes.

A third attempt at survivor 0 ran the job of step 00i with k-induction
alone to a depth of 3 (a scratch copy of the job with its engine list
changed). Bounded checking held for three cycles, and the induction step
failed in 1,497 s on a lemma of the engine view, that the BIST sequencer
signals done only during a run. The lemma holds from reset (the first job
proved all ten copies of the five lemmas), but is not inductive without
more lemmas on the sequencer's state, so the attempt decided nothing.

4 Top, release 1.1
==================

Run TS16 is release 1.1's top whole run, which the clean clone of release
1.2 had left without a verdict. It ends with SIGNOFF OPEN on mutants alone,
28 checks passing, and every figure equals that of run TS13 on the same
layout: setup +0.107 ns at SS, hold +0.006 ns at FF in functional mode and
+0.005 ns in shift mode, IR drop 1.18% on both rails and 693.06 mW at TT.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4266 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 6992 s
   SIGNOFF OPEN barisal_lvd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The hand-off's bad-input reads, which want that run's report, then passed,
every bad input failing as expected, the new fast view that is the slow
one among them, and the IR maps of release 1.1 came out the same as the
committed ones.

5 Pairs of matching ranks and DIST
==================================

The CRC checker sets AMBIG from six terms, one for each pair of list paths
that match the mask. Copies of the patched RTL with one term dropped, or
with one DIST bit held at 0, were run on both benches, first with the
vectors above and then with those of commit ``d715a20``. Each copy changes
one line of ``rtl/engine/eng_crc.sv``; every run of the bench was made, and
the table gives the runs that failed.

.. table:: Copies of the CRC checker, failing runs

   ==========================  ====================  =======  ====================  =======
   Change                      Engine, old vectors   Top,     Engine, ``d715a20``   Top,
                                                     old                            ``d715a20``
   ==========================  ====================  =======  ====================  =======
   AMBIG without ranks 0, 1    none                  none     ambig                 ambig
   AMBIG without ranks 0, 2    none                  none     ambig                 ambig
   AMBIG without ranks 0, 3    ambig                 ambig    ambig                 ambig
   AMBIG without ranks 1, 2    ambig                 ambig    ambig                 ambig
   AMBIG without ranks 1, 3    ambig                 ambig    ambig                 ambig
   AMBIG without ranks 2, 3    ambig                 ambig    ambig                 ambig
   DIST bit 0 held at 0        five runs             --       --                    --
   DIST bit 3 held at 0        four runs             --       --                    --
   DIST bit 8 held at 0        none                  --       --                    --
   DIST bit 9 held at 0        none                  --       none                  --
   ==========================  ====================  =======  ====================  =======

The old files put the matching pair only at ranks 0 and 3 or at ranks 1
and 2. Their d, a weight-4 word of the CRC code, is two error events of the
convolutional code, since two of its ones lie seven steps apart, so a and
a + d tie with the two paths that take one event each and the pair takes
the outer or the inner two ranks. Commit ``d715a20`` ends both files with
candidates for each of the six pairs: for the four new ones d is the sum of
two weight-4 words one step apart (one error event) and a second erased
event, a single information bit, orders the four paths. ``eng_ambig`` grew
from 56 to 68 items and ``top_ambig`` from 66 to 74; every run of both
benches passes on the patched copy, and the vector check passes.

.. code-block:: text

   FAIL cycle 77549 candidate 56: result 370000780000001baa1f33c5, expected b70000780000001baa1f33c5, differs in AMBIG
   [15387.723 ns] ERROR record 66 tag 2: result 29180042000000000015eec7, expected a9000042000000000015eec7: AMBIG 0/1

DIST bits 8 and 9 are never 1. A soft value is at most 15 in magnitude
(specification, Section 5.1), and the single-bit error event of the code
changes 15 code bits, so each of the at least 17 such events that stay
clear of the start step costs the best path at most 225. Ranks 1 to 3 are
therefore within 225 of rank 0, and the largest DIST in the committed
vectors is 225 (``eng_rows``). A copy with either bit held at 0 gives the
same results for every input, and no test can tell it apart.

6 Not checked or open
=====================

- The top's mutant score stays open with its 'tool:' row, and survivor 0
  with the own-proof row.
- The copy of the start-step search in the top bench, which picks the
  records whose window wraps, agreed with the model on 478 records of six
  top files once, and is not checked again. Only record 22 of
  ``top_lists`` changes its result under survivor 92.
- Every engine takes a copy of the wrapped records, but the top's
  ``ambig`` run does not show that every engine gets a rank-2 AMBIG item.
  The eight engines are instances of one netlist, so a change to the
  engine's RTL reaches all eight, and the run shows each engine's AMBIG
  through the result merge.
- No candidate has three or four matching paths.
