.. ============================================================================
.. freeze_1_signoff.rst: both levels rebuilt and signed off at RTL freeze
.. ============================================================================

==========================================================
Runs R11 and T8: both levels rebuilt at the frozen outline
==========================================================

1 Change
========

The engine outline was derived again from the netlist of the frozen RTL.
That netlist has 26,404 cells and 5,571 flops, the same as the one that runs
R1 to R10 routed, but its standard-cell area with scan flops is 3,828 um2
against the 3,679 um2 of the first synthesis that sized the old outline.
The floorplan check read 53.78% at 131.328 x 131.760 um. The outline
script gives 133.488 x 131.760 um, where the same netlist fills 52.91%.

.. code-block:: text

   standard-cell area, scan (um2)   3827.7
   macro area (um2)                 5381.7
   tap area (um2)                   97.4
   core width (um)                  133.488
   core height (um)                 131.760
   utilization at that size (%)     52.91

Run R11 is run R10's flow at the new outline, from a clean build folder on
8 threads (under three minutes from the RTL to the GDS and the views). Run
T8 is run T7's top flow on R11's views, with the top synthesized against
the engine's Liberty. The top grows to 628.992 x 315.360 um, and its
channels stay at 9.936 um.

2 Engine sign-off
=================

The whole sign-off run S4 of R11 passed every check except mutants (24 of
30, from the bench of that time) and record, whose figures in
``runs/signoff.csv`` came from run R10. Its drc sampled 40 of the die's
196 windows.

.. table:: Slack of run S4 on extracted wires (ns)

   =============  ========  ========  ========
   Figure         SS        TT        FF
   =============  ========  ========  ========
   Setup, func    +0.147    +0.250    +0.291
   Hold, func     +0.034    +0.022    +0.012
   Setup, shift   +4.725    +4.806    +4.847
   Hold, shift    +0.034    +0.022    +0.012
   =============  ========  ========  ========

The worst setup path runs from the shuffle's list register into an ACS
margin register, and the worst hold path at FF is a scan shift between two
issue-order registers. Drop was 0.61% on VDD and 0.65% on VSS against the
engine's share of 0.8%, with 85.7 mW at the K = 80 workload.

The engine bench then gained its decisions and faults runs, and the whole
run S5 of the same layout ended with SIGNOFF PASS, its figures written to
``runs/signoff.csv``. Its mutants check caught 29 of 30 over all modules
and 14 of 20 in control logic (3 more proved equivalent), and the layout
figures equal those of S4.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lvd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top sign-off
==============

Run TS7 took drc alone on T8's GDS, with 6 cores. It checked all 404
sampled windows in 70 minutes and found no marker outside the rules that
stock blocks also break. The markers that run TS4 had been read as an
unnamed rule are the deck's M1.S.2, whose name the deck leaves blank. The
three GCUT.AUX.1 markers of window 0, read by hand, lie outside the
window's own 10 um square, in its margin, where the window keeps a gate
cut but not the gate that it cuts.

Run TS8 took every other check but mutants. All passed except three
pending rows that no longer failed (structure, crossings and gate
simulation, fixed after run TS4), and levels, which waits on the engine's
whole run.

.. table:: Slack of run TS8 on extracted wires, engines by their Liberty views (ns)

   =============  ========  ========  ========
   Figure         SS        TT        FF
   =============  ========  ========  ========
   Setup, func    +0.065    +0.187    +0.255
   Hold, func     +0.019    +0.012    +0.006
   Setup, shift   +4.869    +5.225    +5.422
   Hold, shift    +0.019    +0.012    +0.006
   =============  ========  ========  ========

Setup at SS is 34 ps lower than run TS6 on the earlier views. Drop was
1.18% on each rail against the top's share of 1.6%, with the engines at
85.8 mW each, 693 mW in all. The core_clk tree reaches the top's registers
at 0.596 ns at SS, with 27 ps of skew across the port registers (limit
55.6 ps). The router left no violation.

The top bench then gained its lists run and its transfer-time, reach and
register-length checks, and the whole run TS9 of the same layout, with 8
cores, ended with SIGNOFF OPEN. Every check passed but mutants, levels now
among them on the engine's run S5, and drc again on all 404 windows. The
layout figures equal those of TS8.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2343 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  drc          3 of 3 items passed, 3850 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN barisal_lvd (not signed off): 28 passed; open: mutants

The mutants check caught 18 of 20 in control logic. Of the seven survivors
over all modules, six change no port by reading of the RTL, and one swaps
two results that finish in one cycle, which the interface allows.

4 Own checks
============

The own checks ran on the final netlists and parasitics of runs R11 and T8.
Each passed, and each was seen to fail on its bad input in the same make
call.

.. table:: Own checks on runs R11 and T8

   ==========================  ================================================
   Check                       Result
   ==========================  ================================================
   Flat timing, func, SS       setup +74.0 ps, hold +17.9 ps
   Flat timing, func, FF       setup +271.6 ps, hold +5.9 ps
   Engine clock pins, SS       spread 22.6 ps, engine flops at 565 ps mean
   Scan shift, engine          4 chains of 1,392 to 1,393 flops
   Scan shift, top             35 chains of 147 to 2,612 flops
   Unknown control outputs     none after each reset, RTL and netlists
   SLVT share                  3.5% at most, limit 35%
   Top floorplan               channels 9.936 um, no cell or bump in the keep-out
   ==========================  ================================================

5 Own proofs of the top's survivors
===================================

The mutants check of run TS9 did not try its proof that a survivor changes
no output, because the top is too large for it. The project's own proofs
stand in: each survivor is one patch of the RTL, and the mutated copy is
proved against the original from a reset of four cycles, with the scan
enable and clock-gate test inputs held at 0 and the SRAM macros compared at
their pins. Each runs at the smallest level that holds the change and all
that it reaches.

.. table:: Own proofs of the survivors of run TS9

   ======  ===========  ==========  ==========  =======
   Mutant  Level        Expected    Found       Time
   ======  ===========  ==========  ==========  =======
   0       lvd_engine   equal       different   7 s
   8       top_tap      equal       equal       1 s
   10      eng_mbist    equal       equal       5 s
   15      barisal_lvd  equal       undecided   1,368 s
   17      lvd_engine   equal       different   908 s
   18      top_derate   equal       equal       13 s
   26      top_merge    different   different   1 s
   ======  ===========  ==========  ==========  =======

Mutant 0 gives the register-file macros clock edges while their clock
enable is low, and mutant 17 flips their BIST write data while the write
enable is low, after the register-file march has ended and the RAM march
still runs. Both differ at macro pins, and no proof covers the engine's
ports for them. Mutant 15 ran out of its budget at the top, and top_bist
alone is no proof, because its engine mode output changes and only the
engines can hide that. Mutant 26 is found different, as it should be,
which shows that the proof can fail.
