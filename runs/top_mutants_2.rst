.. ============================================================================
.. top_mutants_2.rst: own proofs of the top's survivors, second round
.. ============================================================================

===========================================================
Own proofs of the top's surviving mutants, second round
===========================================================

1 Result
========

The mutants check of run TS9 left survivors 0, 8, 10, 15, 17, 18 and 26,
and did not try its own proof that a survivor changes no output. The first
round of own proofs (section 5 of the record Runs R11 and T8) left mutants
0 and 17 different at idle macro pins and mutant 15 undecided at the whole top. In
this round mutants 15 and 17 were proved in parts, each at the smallest
level that holds what the change reaches, and mutant 0 stays open.
``make mutant-proofs`` ran every kept step on commit ``51d2504`` in 68 s.

The table below gives each survivor with what it was shown to be and the
time of its steps.

.. table:: Survivors of run TS9 after the second round

   ======  ==========================================================  ===========  ==================
   Mutant  Shown                                                       Steps        Time
   ======  ==========================================================  ===========  ==================
   0       open: differs at idle macro pins, no proof over the ports   00           9 s
   8       equal at top_tap                                            08           1 s
   10      equal at eng_mbist                                          10           7 s
   15      changes no top output, in three steps and one reading       15a 15m 15b  1 s, 2 s, < 1 s
   17      changes no engine output, in two steps                      17a 17b      6 s, 1 s
   18      equal at top_derate                                         18           14 s
   26      different at top_merge, a free order of two results         26           < 1 s
   ======  ==========================================================  ===========  ==================

The step times are those of the proof alone, on 4 threads, one step at a
time. The summary failed on step 00 alone, as it should while mutant 0 is
open.

.. code-block:: text

   mutant_proof: FAIL 00 lvd_engine different (equal expected) 9 s
   mutant_proof: PASS 08 top_tap equal (equal expected) 1 s
   mutant_proof: PASS 10 eng_mbist equal (equal expected) 7 s
   mutant_proof: PASS 15a top_bist_rest equal (equal expected) 1 s
   mutant_proof: PASS 15m top_bist_mode_check holds (holds expected) 2 s
   mutant_proof: PASS 15b eng_ctrl_mode_masked equal (equal expected) 0 s
   mutant_proof: PASS 17a eng_mbist_write_seen equal (equal expected) 6 s
   mutant_proof: PASS 17b lvd_rf_write_data_masked equal (equal expected) 1 s
   mutant_proof: PASS 18 top_derate equal (equal expected) 14 s
   mutant_proof: PASS 26 top_merge different (different expected) 0 s

2 Mutant 15
===========

The mutant holds ``run_mode`` of top_bist at 0. That register feeds only
``mode_bay``, which feeds only ``engine_mode``, and the engines are the only
readers of ``engine_mode``. At the edge of a start, ``mode_bay`` takes
``bist_ctrl[8]`` in both copies, and ``engine_start`` follows one edge
later. The mutant therefore changes ``engine_mode`` only in cycles where
``engine_start`` is 0.

An engine registers ``bist_start`` and ``bist_mode`` side by side into
``bist_start_q`` and ``bist_mode_q`` (lvd_engine.sv, lines 47 to 69), and
these two registers are read only by eng_ctrl as ``bist_request`` and
``bist_request_mode``. ``bist_start_q`` is cleared under the engine reset,
so it is set only in the cycle after a set ``bist_start``. The engine thus
sees the mode only beside its own start. Three steps cover the rest.

.. table:: Proof steps of mutant 15

   ====  ===========  ================================================================  ===========
   Step  Level        Claim                                                             Method
   ====  ===========  ================================================================  ===========
   15a   top_bist     every port but ``engine_mode`` equal, RTL against mutant          equivalence
   15m   top_bist     while ``engine_start`` is set, ``engine_mode`` holds              formal
                      ``bist_ctrl[8]`` of two core cycles before, in RTL and mutant
   15b   eng_ctrl     request mode as given equal to request mode masked by request     equivalence
   ====  ===========  ================================================================  ===========

Steps 15a and 15m give ``engine_start[i] & engine_mode`` equal in both
copies for every engine. With the reading above, each engine control gets
the same ``bist_request & bist_request_mode``, and by step 15b it then
behaves the same. Every other input of the engines and of the rest of the
top is the same in both copies, cycle by cycle, so no sequence at the top's
ports (APB ``BIST_CTRL``, the TAP, the resets or an abort) makes the
mutant visible at a top output. No bench run is needed for it.

Step 15m runs in SymbiYosys with the PDR engine, because equivalence
could not decide the masked mode. It assumes no reset, leaves both clocks and
every input free, and checks from the second core edge on. The same job
with the mode of one core cycle before in place of two failed at step 3,
as it should.

The attempts that did not decide are recorded below.

.. table:: Attempts at mutant 15 that did not decide

   ===========================================  ==========  ==================================================================
   Attempt                                      Time        Verdict
   ===========================================  ==========  ==================================================================
   Whole top, first round                       1,368 s     undecided, search budget spent
   top_bist, ``engine_mode`` masked by start    161 s       undecided, ``u_bist.run_mode_reg`` under a guessed pairing
   top_bist, both copies in one formal job      1,200 s     no answer from PDR, stopped at the time limit
   lvd_engine, mode as given against masked     783 s       undecided, ``u_engine.bist_mode_q_reg`` under a guessed pairing
   ===========================================  ==========  ==================================================================

3 Mutant 17
===========

The mutant sets the read polarity of the register-file march also for
element 6, which the sequencer reaches only when the march has ended. The
register-file BIST write data and the expected-data registers then change
while the write enable and the compare are both off. With the macro models
inside, the proof at lvd_engine was undecided.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 1386 s; difference-under-a-guessed-pairing u_mbist.rf_expect_even_reg@1 differs
   under a pairing that names do not give

The proof was therefore split in two. Step 17a compares eng_mbist with
its mutant, with the register-file write data masked by the write enable,
and finds them equal. Step 17b compares lvd_rf_32x46 with its macro model
inside, once with the BIST write data as given and once masked by the BIST
write enable, register by register from power-up, and finds them equal. The
engine passes ``bist_rf_wdata`` only to the eight banks, beside
``bist_rf_wen``, so the mutant changes no engine output.

.. table:: Proof steps of mutant 17

   ====  =============  ========================  =========  ========
   Step  Level          Macros                    Verdict    Time
   ====  =============  ========================  =========  ========
   17m   lvd_engine     models                    undecided  1,387 s
   17a   eng_mbist      none                      equal      6 s
   17b   lvd_rf_32x46   model                     equal      1 s
   ====  =============  ========================  =========  ========

Step 17m is not kept in ``make mutant-proofs``, because it spends its whole
budget. It ran, like step 00m below and the attempts of section 2, before
commit ``51d2504`` from working copies of the same scripts and step list.

4 Mutant 0
==========

The mutant inverts the first three terms of ``bist_active``. While no BIST
runs, the array and BIST clock gates then stay open, so the register-file
macros get clock edges with their enables low. At the edge of
``begin_bist`` the BIST gate stays shut, unless ``bist_tail`` is still
counting from an earlier run. With the macros as boxes the proof differs
at the first bank's read clock.

.. code-block:: text

   Found difference for PO: u_trellis.u_banks.g_bank[0].u_bank.u_macro.rclk (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

With the macro models inside (124,628 flip-flops on each side) the proof
at lvd_engine (step 00m, not kept) was undecided after 1,323 s.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 1322 s (EQCHECK_SEARCH_S sets it); difference-under-a-guessed-pairing
   u_gate_bist.u_icg differs under a pairing that names do not give

No compositional proof was tried for it. The models read out x at every
clock edge with the read enable low, so the extra edges change the models'
outputs, and a model-level step cannot show them unchanged. What is left to
show is that the engine never uses a register-file read word after such an
edge, which needs the engine and its models together. Mutant 0 stays open,
and step 00 is kept with the boxes and an expected verdict of equal, so
that it fails until a proof covers it.

A second attempt tried the narrowest proof of what the sign-off command's
rule sets aside, a difference only at an idle macro's pins. Its first form,
every output and macro pin equal but the register files' clock, which may
differ only where neither read nor write is enabled, is false: from a start
of zeros the mutant's free-running array clock loads the ACS pipeline, and
the register files' write data differ at step 7 while their write enables
are low (a counterexample of bit-level model checking in 406 s). The step
therefore states the rule port by port: every engine output equal in every
cycle, every clock edge with an enable set present in both copies with
equal enables, addresses equal where enabled, and write data and mask equal
where written. The macros are cut out with their read data shared, and the
clock gates become enables on ``core_clk`` with ``scan_en`` held at 0
(``tests/own/mutant_proofs/lvd_engine_idle_pins.sv`` and ``.sby``, run as
step 00i of ``cases_idle.txt`` with ``MUTANT_CASES`` set to that file).
Run on 4 threads, it was undecided at its limit of 1,800 s: bounded
checking held for 20 cycles and k-induction found no answer, and the
latch-correspondence pass proved all ten lemma outputs but left the main
comparison open at PDR frame 9. An equivalence run of the same claim with
observers in place of the macros was inconclusive after 885 s. A patch that
removes ``bist_active`` from the array gate's enable, so that the register
files lose their clock while BIST writes them, made the step fail in
209 s, so the step can fail. Mutant 0 stays open with both attempts
named.

5 Checks of the checks
======================

Mutant 26 is found different, as expected, which shows that an
equivalence step can fail. A copy of the step list that expected mutant 26
equal made ``make mutant-proofs`` fail.

.. code-block:: text

   mutant_proof: PASS 08 top_tap equal (equal expected) 1 s
   mutant_proof: FAIL 26 top_merge different (equal expected) 1 s
   make: *** [tools/mutant_proofs.mk:24: .../mutant_proofs/passed] Error 1

6 What was not proved
=====================

- Mutant 0, as above.
- The engine's port registers for mutant 15 (``bist_start_q``,
  ``bist_mode_q`` and their readers) rest on a reading of lvd_engine.sv,
  not on a proof.
- An x that a macro model reads out with its enable low counts as 0 on both
  sides of steps 17b and 17m, as does every x of the RTL. An x of the
  mutant alone is therefore not shown to be unused.
- Step 15a, with two clocks, ran with the control rule off, so glitches and
  crossings are not checked by it, and its reset was applied at once, with
  no clock edge counted.
- Step 15m reads top_bist with the bench's clock-gate model in place of the
  kit's cell.
