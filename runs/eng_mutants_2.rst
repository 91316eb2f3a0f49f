.. ============================================================================
.. eng_mutants_2.rst: engine control-logic survivors and the reset width
.. ============================================================================

=================================================
Engine mutants: the control-logic survivors of S5
=================================================

1 Cause
=======

The mutants check of the engine's run S5 caught 14 of 20 mutants in control
logic, exactly at the bar, with six survivors: 92, 100, 104, 106, 108 and
110. Each was taken through the RTL for its effect on the engine's ports,
in every cycle and whether an output is valid or not.

Only mutant 108 reaches a port. It takes the reset off the pending-BIST
flag, which then survives a reset of a single cycle that falls while a
request is pending, and ``bist_busy`` rises after the reset with no request
open. A reset of two cycles clears the flag through the begin condition of
the BIST in its second cycle. The interface gave the engine's ``rst_n`` no
minimum width, and a scratch copy of the reset run with resets of one cycle
was therefore run on the unmutated RTL first. It failed, because the engine
registers ``rst_n`` once more, and ``ld_ready`` is still high at the edge
that ends a one-cycle reset, where the input register of ``ld_valid`` is
cleared. The descriptor offered at release is lost and the next soft word is
taken as one.

.. code-block:: text

   FAIL cycle 17979 candidate 15: result 3e00000f00003fffffffffff, expected 3d00004f00000df2eda9304e, differs in INFO PASS K
   FAIL cycle 22252 candidate 18: result 310000030000000019588029, expected 2500005200000000000b5aac, differs in INFO TAG PASS K
   BENCH FAIL

2 Fix
=====

The reset section of the interface specification now requires the engine's
``rst_n`` to be low for at least two cycles of ``core_clk`` (commit
``0ecf4ef``). The top's synchronizer passes on the four cycles that its own
``rst_n`` must hold. The reset run of the engine bench gained four resets of
that shortest width (commit ``947c277``): on an idle engine with candidates
offered at release, while a result waits on ``res_ready``, while a BIST
waits behind a decoding candidate, and during a BIST run followed by a full
run. Every result is compared with the C model's vectors, and the BIST
checks of the bench apply as before. All eleven runs pass in Verilator and
in the simulator that ``make`` runs.

3 Result
========

The mutants check ran alone on commit ``947c277`` with three threads, in
552 s. The draw and the verdict of every mutant are the same as in run S5.

.. table:: Mutants caught by the engine bench

   ==========================  ==========  ==========
   Figure                      S5          947c277
   ==========================  ==========  ==========
   All modules (bar 26)        29 of 30    29 of 30
   Control logic (bar 14)      14 of 20    14 of 20
   Control, proved equivalent  3           3
   Control survivors           6           6
   ==========================  ==========  ==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 552 s
   SIGNOFF PARTIAL lvd_engine (not signed off): 1 passed; not run: lock, design, bench, ...

4 Survivors
===========

The reason each control-logic survivor stays is given below.

- 92: the issue stage loads ``start_state`` in every cycle, not at
  ``pass_start``, but ``pass_start_state`` changes only at the edge that
  raises ``pass_start``, so both hold the same state whenever a list pass
  reads it.
- 100: the back end's clock stops one cycle after it returns to idle instead
  of three, and no traceback or CRC register changes in those cycles,
  because the result has already moved to the result register.
- 104: the CRC loads ``result_tag`` in every back-end cycle, but
  ``crc_tag`` is written at the edge that raises the CRC start and holds
  until the result has left the CRC, and the result takes the same tag.
- 106: the traceback reads one survivor row more than its 2K rows, and that
  row writes bit p*-1 of each path with the state bit that the path started
  from, which is the start state of the list pass and of the traceback alike.
- 108: it shows only under a reset of a single cycle while a BIST request is
  pending, below the minimum of two cycles that the interface now states.
- 110: path 1 also writes its bit on the second row of each step, with the
  same step and state as on the first row, because both change only at that
  edge.

5 Not checked
=============

No proof covers the engine's survivors. The statements above come from
reading the RTL, and from a scratch comparison that is not kept in the
repository: every output port was printed in every cycle for the RTL and
for each survivor, patched by hand to match its line in ``mutants.csv``, in
the eleven runs and in the reset run with resets of one and of two cycles.
Mutants 92, 100, 104, 106 and 110 gave the same outputs as the RTL
throughout, and mutant 108 differed only under the reset of one cycle. The
statement on mutant 106 also rests on every list path starting from the
injected start state, which holds for every K of 24 or more that the
vectors use, but was not proved.

The same patches were also given, by hand and in the scratch folder, to the
equivalence proof that the project runs on the top's survivors, at
``lvd_engine`` from a reset of four cycles with ``scan_en`` held at 0 and a
budget of 900 s. These proofs are not kept either.

.. table:: Scratch proofs at lvd_engine

   ======  ==========  ==========  =======
   Mutant  Expected    Found       Time
   ======  ==========  ==========  =======
   92      equal       undecided   801 s
   100     equal       undecided   789 s
   104     equal       undecided   901 s
   106     equal       different   45 s
   108     different   different   14 s
   110     equal       undecided   791 s
   ======  ==========  ==========  =======

The difference found for mutant 108 lies on ``bist_busy``, after a BIST
request and a single-cycle pulse of ``rst_n``, which is the case of
Section 1. The one found for mutant 106 lies on the chip enable of survivor
macro 0, which the proof compares at its pins: it is the extra read itself,
and no port of the engine was shown to differ. The four undecided proofs
neither confirm nor refute the reasons of Section 4.
