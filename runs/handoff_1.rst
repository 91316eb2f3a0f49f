.. ============================================================================
.. handoff_1.rst: hand-off views read back, BIST on final netlists
.. ============================================================================

=================================================================
Hand-off H1: views of runs S5 and TS9 read back, BIST on netlists
=================================================================

1 Build
=======

``make handoff`` ran at commit ``76b6755`` in a scratch clone on one
thread and took 2 min 35 s. Its build folder held the layouts that the
engine's sign-off run S5 and the top's run TS9 had read. The shared top was
rebuilt at 17:08 with the balanced scan chains of commit ``00f03dd``, after
TS9, so the top's final DEF, GDS, netlist, SPEF and SDC were taken back from
TS9's own run folder and the hand-off folder of 13:33. Their hashes equal
the inputs that TS9 recorded. The engine has not changed since S5.

The target wrote 20 views and four read reports, 375,918,954 bytes in all,
and the manifest lists each with its size and SHA-256. The table below
groups the views.

.. table:: Views handed off

   ==========  =========================================================  ===========
   Level       Views                                                      Bytes
   ==========  =========================================================  ===========
   Engine      GDS, abstract, netlist, Liberty and SPEF at SS, TT, FF,    226,643,160
               SDC of func and shift
   Top         GDS, netlist, SPEF, SDC of func and shift                  149,184,378
   IR maps     VDD and VSS of each level                                       88,963
   ==========  =========================================================  ===========

The func SDCs are those of the final databases. The shift SDCs are written
by OpenROAD from the shift constraints on the final DEF and SPEF, with
clocks propagated. OpenROAD's ``write_sdc`` left out the case analysis and
the derates until timing had been updated once, so the script reports the
worst slack first and then checks that the written file holds every clock,
case and derate of its source.

The three engine SPEFs hold one extraction, since the flow has a single RC
rule file. They differ in 25 lines, in the last digits of a value.

2 Reads
=======

Every read passed. The lines below are from the read reports.

.. code-block:: text

   lef_gds: outline LEF 133.488 x 131.760 um, GDS boundary (0.0, 0.0, 133.488, 131.76)
            pins 167 in the LEF (165 signal, 2 power), 167 labelled in the GDS
            signal layers M5, signal edges south 165
            power pins VDD on M1/M2/M5/M6, VSS on M1/M2/M5/M6
            obstructed M1, M2, M3, M4, M5
   liberty: netlist 19 ports, 165 bits, 6 buses
            each of SS, TT, FF: 165 pins, 6 buses, 43 setup and 43 hold arcs,
            116 clock-to-output arcs, 4 tied outputs, 1 cased input, 0 errors
   merged_gds: 267 cells, 8 placements of lvd_engine, 203 of its 203 cells found, 0 differ
               black boxes fakeram7_256x32 x8, fakeram_256x128 x24, fakeregfile_32x46 x64

The abstract handed off is the top's copy, whose obstructions are held to
the outline. Each LEF port was matched to a pin shape of the GDS on the
same layer, and each GDS label to a layer of its LEF pin.

Five port bits have no arc to ``core_clk``, and the Liberty check accepts
each only for a reason that it finds itself. ``res_list_acs[3:0]``
are driven through buffers from tie cells (LIST_ACS = 8), and ``scan_en``
is held at 0 by case analysis in the func constraints that the models were
written with. Every other input has setup and hold arcs, and every other
output a rising-edge arc.

The 96 SRAM macros are empty cells in both GDS files, because the kit has
no layout for them. The merge check allows exactly these three masters at
exactly 96 placements and fails on any other empty cell that is referenced.

Each IR map states the power of its level's workload run and the drop
against that level's share of the limit, as the table below gives.

.. table:: IR maps from runs S5 and TS9 (test=workload, func, TT)

   ===========  ====  ===========  ========  =============  ============
   Level        Rail  Power (mW)   Drop (%)  Share (%)      Of the share
   ===========  ====  ===========  ========  =============  ============
   lvd_engine   VDD   85.7         0.611     0.8            76%
   lvd_engine   VSS   85.7         0.653     0.8            82%
   barisal_lvd  VDD   693.1        1.176     1.6            74%
   barisal_lvd  VSS   693.1        1.178     1.6            74%
   ===========  ====  ===========  ========  =============  ============

The top's run draws each engine as one macro of 85.8 mW at its pins, so
its maps are grey inside the engines, and the engine's own maps show that
area. Each map is refused when the sign-off run did not read the GDS that
is handed off.

3 Bad inputs
============

``make handoff-bad`` took 40 s, and each read failed on its bad input for
the reason given below.

.. table:: Reads on known bad inputs

   =============  ====================================  ===============================================
   Read           Bad input                             Reported
   =============  ====================================  ===============================================
   lef_gds        abstract without pin ``bist_abort``   label bist_abort in the GDS is no pin of the LEF
   lef_gds        ``bist_abort`` moved to north edge    not covered by a GDS pin shape, not on the
                                                        south edge
   liberty        SS Liberty without ``ld_data[5]``     port ld_data[5] has no Liberty pin
   merged_gds     top GDS with ``AND2x2_ASAP7_75t_R``   cell differs from the block's own GDS, cell is
                  emptied                               referenced and empty
   ir_sheet       engine run asked for the top's GDS    report was not run on this GDS
   manifest       shift SDC missing                     view barisal_lvd.shift.sdc is missing
   =============  ====================================  ===============================================

The same refusal was met on a copy of the shared build taken at 17:10,
whose top, rebuilt by ``00f03dd``, has no whole sign-off run yet. ``make
handoff`` fails there until the top's whole run is repeated.

4 BIST on the final netlists
============================

The sign-off command's gate simulation already runs the bench's ``bist``
run on the final netlist, in Verilator, and TS9 passed it from four starts.
The bench could not take a planted fault, because it reads any fail flag as
an error. It now has a ``bist_faults`` run, which expects the flags of
*barisal-lvd interface specification*, Section 6.1 (engine e at status bits
12e+13:12e+2, flag 0 soft buffer, 1 to 8 metric banks, 9 to 11 survivor
macros), from March C- of Section 6.2 applied to each model's fault. The
soft buffer's bridge is expected in the checkerboard background only, the
two coupling faults in both. The run tests all engines in both backgrounds,
then engine 5 alone in each background, where the start must also clear the
other engines' flags.

``make bist-gatesim`` ran TS9's top netlist with S5's engine netlist, the
kit's cell models and the macro models, untimed, in the simulator, and took
1 min 32 s. Each run reads the TAP's BIST_STATUS register over all 96
macros.

.. table:: BIST gate runs at commit 76b6755

   ==========================  ====================================  ======  ========
   Run                         Result                                Time    Verdict
   ==========================  ====================================  ======  ========
   bist, no fault              no flag, 4 runs done, 2 aborted       37 s    PASS
   bist_faults, bridge         flag 0 of each engine, mode 1 only    19 s    PASS
   bist_faults, bank couple    flags 8:1 of each engine, both modes  15 s    PASS
   bist_faults, survivor       flags 11:9 of each engine, both       15 s    PASS
   couple                      modes
   ==========================  ====================================  ======  ========

The clean run and the survivor coupling run were repeated by hand on the
top netlist rebuilt by ``00f03dd`` (SHA-256 beginning ``a70f8a3a``), with
the same bench, and both passed (46 s and 23 s beside other jobs).

``make bist-gatesim-bad`` took 39 s. It runs the clean ``bist`` run with
the bank coupling fault planted, and the bench failed with:

.. code-block:: text

   [48891.371 ns] ERROR BIST fail flags 1fe1fe1fe1fe1fe1fe1fe1fe
   BENCH FAIL

The bench ends a failed run with exit code 0, so that target judges the
bench's own lines and not the exit code. The ``bist_faults`` run also
passed in Verilator on the RTL for each of the three faults, as the sign-off
command will build it.

5 Not checked
=============

- ``make handoff`` was not run from an empty build folder. It would rerun
  both flows and both whole sign-off runs, which did not fit the three
  threads and the time of this run.
- ``make signoff`` was not run as a whole with its new line.
- The shared top of ``00f03dd`` has no hand-off that passes, for want of
  its whole sign-off run.
- A planted fault hits every copy of its macro master, since the models
  read one plusarg each. A fault in one engine alone is not simulated, and
  the engine is told apart only through the mask of BIST_CTRL.
- The check inside the shift SDC writer was not tried on a bad input.
- The tools' README does not yet list the ``bist-gatesim`` step.
