.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

==============================
barisal-lvd integration notes
==============================

1 Block
=======

barisal-lvd is delivered as one hard macro, ``barisal_lvd``, that contains
eight copies of the hard partition ``lvd_engine`` and the shared logic
between them. It takes LLRs from the demapper on its west edge and returns
decoded results on its east edge. Ports, registers and transfer rules are
given in *barisal-lvd interface specification*.

``make handoff`` writes the hand-off views to ``build/handoff``. For the top
these are its GDS, netlist, parasitics and constraints. For the engine they
are its GDS, LEF abstract, netlist, parasitics, constraints and Liberty at
SS, TT and FF. No abstract or timing model of ``barisal_lvd`` itself is
built, so the chip times the block from its netlist and parasitics with the
engine's Liberty views.

These notes describe release 1.3. Unless a table names another source,
the engine's figures come from release 1.1's sign-off run S8 of layout
R12, as commit ``f70f3ff`` builds it, recorded in *Runs R12 and T10: ECO
provision and release 1.1*, and the top's from release 1.3's sign-off run
TS20 of layout T12, recorded in *Layout T12 and runs S14, TS20, SR6 and
TSR6: release 1.3*. Release 1.2 changed the engine by metal alone, and
release 1.3 laid the top out again. Sections 7.3 and 7.4 give what each
changed for the chip. Release 1.2's runs S10 and TS15 are recorded in
*Runs R13 and T11: release 1.2 by metal alone*.
The SRAM power split of Section 5.5 comes from release 1.0's runs S6 and
TS11, whose power runs S8 and TS13 repeat within 0.1 mW. Each figure is
given once, here.

2 Outline and pins
==================

2.1 Outline
-----------

Block coordinates have their origin at the south-west corner of the die.
The outline and the positions of the engines are fixed. The table below
gives the main dimensions.

.. table:: Outline

   ==================================  ====================================
   Item                                Value
   ==================================  ====================================
   Die                                 628.992 x 315.360 um (198,359 um2)
   Standard-cell rows                  0.54 um inside the south and north
                                       edges
   Engine (``lvd_engine``)             133.488 x 131.760 um
   Spine between the engine rows       y = 136.620 to 178.740 um
   Channels between engines            9.936 um
   Keep-out                            (440.478, 48.384) to
                                       (485.514, 93.366) um, on every
                                       layer from M1 to M9
   Signal routing                      M2 to M7
   Power routing                       M8 and M9, and straps on M5 to M7
   ==================================  ====================================

The upper row holds the west bay (input, APB, TAP and synchronizer logic)
and engines 0 to 3 in R0. The lower row holds engines 4 to 6, the keep-out
and engine 7, mirrored (MX) so that their pins face the spine. The table
below gives the lower-left corner of each engine.

.. table:: Engine placement

   ==============  ==========  ==========  ======
   Instance        x (um)      y (um)      Orient
   ==============  ==========  ==========  ======
   ``u_engine_0``  60.048      178.740     R0
   ``u_engine_1``  203.472     178.740     R0
   ``u_engine_2``  346.896     178.740     R0
   ``u_engine_3``  490.320     178.740     R0
   ``u_engine_4``  15.120      4.860       MX
   ``u_engine_5``  158.544     4.860       MX
   ``u_engine_6``  301.968     4.860       MX
   ``u_engine_7``  490.320     4.860       MX
   ==============  ==========  ==========  ======

The keep-out is reserved for the chip's thermal sensor and process monitor.
The block places no cell and routes no wire in it, and its rows and straps
stop short of it. The block uses M2 to M7 for signals and a supply mesh on
M8 and M9 over the rest of its outline, so no chip wire may cross it.

2.2 Pins
--------

Every signal pin is on M4, on the west or the east edge, with at least two
M4 tracks (0.096 um) between pins. The north and south edges carry no pins.
The pin script holds each group to a window of its edge, and the table
below gives that window and the span where the pins of run TS20 lie,
measured from the south-west corner.

.. table:: Pin map

   ======  =====  =====================================================  ====  ===============  ===============
   Group   Edge   Ports                                                  Pins  Window (um)      Placed (um)
   ======  =====  =====================================================  ====  ===============  ===============
   scan    west   ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``     71    75.69 - 138.76   75.708 - 138.684
   clock   west   ``core_clk``, ``rst_n``                                2     145.07 - 170.29  152.700 - 170.268
   LLR     west   ``llr_valid``, ``llr_ready``, ``llr_last``,            83    176.60 - 245.98  176.604 - 184.476
                  ``llr_data[47:0]``, ``llr_desc[31:0]``
   APB     west   ``pclk``, ``presetn`` and the APB4 ports               90    252.29 - 299.59  252.348 - 299.580
   TAP     west   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``         5     302.75 - 312.21  302.844 - 303.228
   result  east   ``res_valid``, ``res_ready``, ``res_data[95:0]``       98    94.61 - 220.75   162.972 - 172.284
   ======  =====  =====================================================  ====  ===============  ===============

The demapper must sit beside the west edge, because the LLR input budget of
Section 4 leaves it 445 ps of the 1,111 ps period. The DCI parser takes
results on the east edge.

3 Clocks and resets
===================

3.1 Clocks
----------

``core_clk``, ``pclk`` and ``tck`` are asynchronous to each other and enter
on the west edge. Each drives its own clock tree inside the block. The
table below gives the mean insertion delay from the pin to the block's own
registers in run TS20, which Section 4 refers to. The engines' registers are
reached through the engines' own trees.

.. table:: Clocks and insertion delay, run TS20

   ============  ========  ===========  ===========  ===========
   Clock         Period    SS (ns)      TT (ns)      FF (ns)
   ============  ========  ===========  ===========  ===========
   ``core_clk``  1.111 ns  0.591        0.426        0.331
   ``pclk``      5 ns      0.129        0.090        0.069
   ``tck``       40 ns     0.390        0.292        0.234
   ============  ========  ===========  ===========  ===========

3.2 Reset of each domain
------------------------

Each clock domain has its own reset, and each can be reset while the others
run. ``rst_n`` and ``presetn`` enter as data of two-flop synchronizers, so
they act only while their clock runs. ``trst_n`` clears the TAP's flops
asynchronously and also works with ``tck`` stopped. The table below gives
the sequence of each reset alone.

.. table:: Reset sequences

   ===========  ===============================  ===============================  =================================
   Reset        Hold                             Effect                           Release
   ===========  ===============================  ===============================  =================================
   ``rst_n``    low for at least four            from the third ``core_clk``      ``llr_ready`` stays low for at
                ``core_clk`` cycles, clock       edge after the fall, every       least two cycles after the
                running                          candidate is dropped, results    synchronized reset ends, so at
                                                 not yet taken are lost,          least at the first five
                                                 ``llr_ready`` and ``res_valid``  ``core_clk`` edges after
                                                 are low, the counters clear and  ``rst_n`` rises, and until the
                                                 a running BIST ends with its     core holds its copy of CTRL,
                                                 abort flag set                   within four ``pclk`` and four
                                                                                  ``core_clk`` cycles. A running
                                                                                  ``pclk`` and a released
                                                                                  ``presetn`` are needed for that
                                                                                  copy.
   ``presetn``  low for at least four ``pclk``   from the third ``pclk`` edge     ``pready`` rises five cycles
                cycles, clock running            after the fall, ``pready`` is    after the synchronized reset
                                                 low and CTRL returns to its      ends and is first high at the
                                                 default. Candidates in flight    ninth ``pclk`` edge after
                                                 complete.                        ``presetn`` rises. The core
                                                                                  takes up the new CTRL within
                                                                                  four ``pclk`` and four
                                                                                  ``core_clk`` cycles.
   ``trst_n``   low, with or without ``tck``     the TAP goes to                  the first three ``tck`` cycles
                                                 Test-Logic-Reset with IDCODE     only take up the BIST status
                                                 selected, the BIST status copy   handshake. Decoding goes on
                                                 clears, and a running BIST is    throughout.
                                                 aborted once ``core_clk`` runs
   ===========  ===============================  ===============================  =================================

The engine's own ``rst_n`` must be low for at least two ``core_clk``
cycles (*barisal-lvd interface specification*, Section 1). The top's
synchronizer drives it and gives that minimum, because the top's ``rst_n``
must be held low for four cycles.

A core reset leaves the APB registers and the TAP as they are. Five ``tck``
cycles with ``tms`` high reset the TAP state as ``trst_n`` does, but keep
the BIST_CTRL value. A candidate cut by a core reset gives no result, and
the first beat accepted after the reset is taken as a first beat. The
demapper must therefore share ``rst_n`` with the block and restart its
transfer with a first beat. At power-up all three resets can be held
together, with ``core_clk`` and ``pclk`` running for the four cycles.

3.3 Start-up sequence
---------------------

The block takes no candidate until software enables it. The table below
gives the sequence from power-up.

.. table:: Start-up sequence

   ====  ==================================================  ==========================================
   Step  Action                                              Result
   ====  ==================================================  ==========================================
   1     Hold ``rst_n``, ``presetn`` and ``trst_n`` low for  every domain in reset, CTRL = 0x0000_FF00
         four cycles of ``core_clk`` and ``pclk``
   2     Release the three resets                            ``pready`` rises, ``llr_ready`` stays low
   3     Read the ID register                                0x4C56_0138 in release 1.3
   4     Write CTRL = 0x0000_FF01 (ENGINE_MASK and ENABLE)   ``llr_ready`` rises within four ``pclk``
                                                             and four ``core_clk`` cycles
   5     Send candidates                                     results on the east edge
   ====  ==================================================  ==========================================

Release 1.1 reset CTRL to 0x0000_FF01, so its block took candidates
straight after reset. The write of step 4 does no harm there, and one
start-up sequence serves both releases.

4 Port timing
=============

Input and output delays are counted from the clock edge as it arrives at
the block's registers, taken as the mean insertion delay of Section 3.1.
The chip's clock at a block pin must therefore lead the edge that its
budget assumes by that insertion delay, for example by 0.591 ns for
``core_clk`` at SS. Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the
constraints. Setup uncertainty is 33 ps, hold uncertainty 8 ps, and cells
and wires are derated by 5% early and late.

In the functional mode ``scan_en`` is held at 0. The table below gives the
budget outside the block for each group of ports, as maximum and minimum
delay.

.. table:: Port budgets, functional mode

   =====================================  ========  ==============  ==============  ========
   Ports                                  Clock     Input (ps)      Output (ps)     Load
   =====================================  ========  ==============  ==============  ========
   ``llr_valid``, ``llr_data``,           core_clk  445 / 0         --              --
   ``llr_desc``, ``llr_last``
   ``llr_ready``                          core_clk  --              445 / 0         4 fF
   ``res_ready``                          core_clk  611 / 0         --              --
   ``res_valid``, ``res_data``            core_clk  --              611 / 0         10 fF
   APB4 inputs                            pclk      2,500 / 0       --              --
   ``prdata``, ``pready``, ``pslverr``    pclk      --              2,500 / 0       4 fF
   ``tms``, ``tdi``, ``trst_n``           tck       20,000 / 0      --              --
   ``tdo``                                tck       --              20,000 / 0      4 fF
   ``rst_n``                              --        1,111 to the    --              --
                                                    synchronizer,
                                                    no hold
   ``presetn``                            --        5,000 to the    --              --
                                                    synchronizer,
                                                    no hold
   ``scan_in``, ``scan_out``              --        1,111, no hold  1,111, no hold  4 fF
   =====================================  ========  ==============  ==============  ========

``tdo`` is launched on the rising edge of ``tck``, so that the 20 ns output
budget holds at 25 MHz. The chip's TAP network must retime it to the
falling edge at the chip pin, as IEEE 1149.1 requires there. ``trst_n`` is
timed for recovery and removal against ``tck``. The paths between the three
clocks pass synchronizers or held words, and are only bounded to 1,111 ps
of wire.

In the shift mode every clock runs at 10 ns and ``scan_en`` is held at 1.
Every port has a budget of 4,000 ps in and out, against the clock of its
domain. ``scan_in`` and ``scan_out`` are timed against both ``core_clk`` and
``pclk``, because chain 34 shifts on ``pclk`` and the others on
``core_clk``.

The block meets these budgets with the slack below, on extracted wires with
the engines timed by their Liberty views. The worst functional setup path
at SS runs from ``res_ready`` into the output stage of the result merge,
and at FF from ``res_ready`` into the APB counters. The worst hold path at
FF, in both modes, runs from ``pstrb[0]`` into the CTRL register.

.. table:: Slack of run TS20 (ns)

   =============  ========  ========  ========
   Figure         SS        TT        FF
   =============  ========  ========  ========
   Setup, func    +0.096    +0.210    +0.263
   Hold, func     +0.023    +0.016    +0.010
   Setup, shift   +4.622    +5.042    +5.276
   Hold, shift    +0.023    +0.016    +0.010
   =============  ========  ========  ========

5 Power
=======

5.1 Supply grid
---------------

The block has one supply, VDD and VSS, at 0.7 V. The top-level mesh has
straps on M9, 2 um wide, with each net every 6 um and VDD and VSS 3 um
apart, over straps on M8. The chip feeds the block only through bumps that
land on these M9 straps.

5.2 Bumps and feed points
-------------------------

The chip's bumps lie on a 50 um lattice from (25, 25) um in block
coordinates, VDD where the column index plus the row index is even and VSS
otherwise. A bump feeds the block only where its whole 20 um pad lies on
the block outline and does not overlap the keep-out. Columns 0 to 11
(x = 25 to 575 um) and rows 0 to 5 (y = 25 to 275 um) qualify. The column
at x = 625 um, whose pads cross the east edge, does not feed the block, and
bump (9, 1) at (475, 75) um overlaps the keep-out and belongs to the sensor.
That leaves 71 bumps, 35 on VDD and 36 on VSS.

Each bump feeds the straps of its net that lie under the middle 16 um of
its pad, at three points 6 um apart along each strap (y - 6, y and y + 6 um
from the bump centre), which gives six or nine feed points a bump. The IR
analysis takes these feed points as ideal supplies.

5.3 IR-drop limit
-----------------

The static IR-drop limit of the chip is 3% of the supply at 1.25 times peak
power. It is shared between the levels, and each share is checked at peak
power, where it scales by 1/1.25. The drop of the top is counted from the
feed points to the engines' supply pins, and that of the engine from its
pins to its cells, so the two add. The table below gives each share and the
drop found.

.. table:: IR-drop shares and results

   ===============  ==============  =======  ==============  ==============  ======
   Level            At 1.25 x peak  At peak  VDD             VSS             Run
   ===============  ==============  =======  ==============  ==============  ======
   ``lvd_engine``   1.0%            0.8%     0.61% (4.3 mV)  0.65% (4.6 mV)  S8
   ``barisal_lvd``  2.0%            1.6%     1.18% (8.2 mV)  1.18% (8.2 mV)  TS20
   ===============  ==============  =======  ==============  ==============  ======

Sign-off reads the feed points from ``signoff/barisal_lvd.bumps.toml``,
which is generated from the grid stage's list (282 VDD and 324 VSS points
for 71 bumps).

5.4 Power
---------

Power was taken at TT on the workload run of each level's bench, whose
activity covers every pin. For the engine this is its K = 80 workload, and
for the top a stream of 120 candidates. The engine's Liberty views carry no
power, so the top's sign-off configuration counts each engine at 85.8 mW,
the power of run S8 rounded up. The table below gives the power at that
peak workload.

.. table:: Power at the peak workload

   =====================================  ==========  ======
   Part                                   Power (mW)  Run
   =====================================  ==========  ======
   one engine, SRAM macros                73.9        S8
   one engine, cells                      11.8        S8
   one engine                             85.7        S8
   eight engines, 85.8 mW each            686.4       TS20
   top's own cells                        6.7         TS20
   block                                  693.1       TS20
   =====================================  ==========  ======

5.5 SRAM power
--------------

The kit's SRAM views give each macro instance a power of its own at TT.
Sign-off adds the specification's power for an active macro at 0.9 GHz to
every instance on top of that, 4.0 mW for a 256x128 and 1.5 mW for a 32x46
or a 256x32, so the SRAM power of Section 5.4 holds both. The table below
splits it by macro kind, from the power of each instance in run S6. The
views' power is the internal, switching and leakage power of the
instances, of which 46.519 mW is internal power. The sum equals the macro
power that run S6 reports (73.936 mW).

.. table:: SRAM power of one engine, run S6

   =====================  ===============  =====  =========  ==============  ========
   Macro                  Use              Count  View (mW)  Specified (mW)  Sum (mW)
   =====================  ===============  =====  =========  ==============  ========
   ``fakeram_256x128``    survivor memory  3      7.801      12.0            19.801
   ``fakeregfile_32x46``  metric banks     8      38.075     12.0            50.075
   ``fakeram7_256x32``    soft buffer      1      2.560      1.5             4.060
   total                                   12     48.436     25.5            73.936
   =====================  ===============  =====  =========  ==============  ========

The engine's Liberty views carry no power. Run TS11 therefore counted each
engine at 85.8 mW, the power of run S6 as the top's sign-off configuration
gives it, and the eight engines hold 8 x 48.436 = 387.49 mW of view power.

The chip's power budget takes the specification's SRAM figures alone. The
table below gives the power of each level with the views' SRAM power
removed, and the difference as a share of the signed-off power.

.. table:: Power with the specified SRAM figures alone

   ==========  ===============  ========================  ===============  =====  ==========
   Part        Signed off (mW)  With specified SRAM (mW)  Difference (mW)  Share  Run
   ==========  ===============  ========================  ===============  =====  ==========
   one engine  85.74            37.30                     48.44            56.5%  S6
   block       693.15           305.66                    387.49           55.9%  TS11, S6
   ==========  ===============  ========================  ===============  =====  ==========

The IR analysis of both runs took the signed-off power (85.7 mW in run S6
and 693 mW in run TS11), so the IR-drop figures of Section 5.3 are
conservative by the difference above. No IR analysis was run at the lower
power.

6 Test
======

6.1 Scan chains
---------------

The block has 35 scan chains, from ``scan_in[34:0]`` to ``scan_out[34:0]``.
Every ``core_clk`` and ``pclk`` flop is a scan flop. The 226 ``tck`` flops
(the TAP and its side of the BIST status handshake) are on no chain. No
chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. Clock gates take ``scan_en`` as their test enable, so every
gated flop shifts.

The top's ``core_clk`` flops are stitched in front of the engines' chains
and into chains 32 and 33 so that every ``core_clk`` chain holds about the
same number of flops. Chain 4e + c starts with the top's flops nearest
engine e and then runs through chain c of that engine. Chain 34 holds the
``pclk`` flops. The table below gives the chains and their lengths.

.. table:: Scan chains

   ==========  ========  =================================================  ============
   Chains      Clock     Path                                               Flops
   ==========  ========  =================================================  ============
   4e          core_clk  72 top flops, then chain 0 of engine e (1,392)     1,464
   4e + 1..3   core_clk  72 top flops, then chain 1 to 3 of engine e        1,465
                         (1,393)
   32, 33      core_clk  top flops only                                     1,460 each
   34          pclk      top flops only                                     147
   ==========  ========  =================================================  ============

The lengths are those of layout T10, from its placement log
(``build/barisal_lvd/logs/3_place.log``). The project's scan shift check
found the same 35 chains of 147 to 1,465 flops in the final netlist and
shifted 1,465 pattern bits intact through each. Some chains invert, and the
scan shift check lists the polarity of each.

6.2 Shift procedure
-------------------

The shift procedure below is the one that the project's scan shift check
runs on the final netlist.

1. Hold ``rst_n``, ``presetn`` and ``trst_n`` high and set ``scan_en`` to 1.
2. Apply one bit to each ``scan_in`` and pulse ``core_clk`` and ``pclk``
   once, at a period of 10 ns or more. Chain 34 shifts on ``pclk`` and the
   others on ``core_clk``.
3. Repeat for the length of the longest chain (1,465 cycles), and read
   each ``scan_out`` after the rising edge of its clock.
4. Set ``scan_en`` to 0 for capture.

``tck`` is not needed for shift. The TAP's flops are not on chains and take
``trst_n`` asynchronously, so a test pattern controls them only through
``trst_n``.

6.3 Memory BIST through the TAP
-------------------------------

The TAP has a 4-bit instruction register, which captures 0001, and no
boundary-scan register. Its instructions and registers, and the APB
registers, are given in *barisal-lvd interface specification*, Sections 5
and 6. Registers shift least significant bit first, and
``tdo`` is valid from the rising edge of each ``tck`` cycle. ``core_clk``
must run and ``rst_n`` must be high during a run. A run tests all twelve
macros of each selected engine with March C-. The steps and the expected
responses are given in the table below.

.. table:: BIST sequence

   ====  =========================================  =======================================
   Step  TAP action                                 Expected on ``tdo``
   ====  =========================================  =======================================
   1     ``trst_n`` low, or five ``tck`` cycles     --
         with ``tms`` high
   2     Shift-DR, 32 bits (IDCODE is selected)     the IDCODE of the release
   3     Shift-IR 0100 (BIST_CTRL)                  0001, the captured instruction register
   4     Shift-DR, 9 bits: engine mask in bits 7:0  the last value written, 0 after
         and data background in bit 8 (0 solid,     ``trst_n``
         1 checkerboard), then Update-DR
   5     Shift-IR 0101 (BIST_STATUS)                0001
   6     Shift-DR, 98 bits, repeated until bit 0    all 98 bits 0 while the run is pending
         is 1
   7     result                                     bit 0 (done) 1, bit 1 (abort) 0 and
                                                    bits 97:2 all 0 for a pass
   ====  =========================================  =======================================

The IDCODE of each release is given in *barisal-lvd interface
specification*, Section 6.1. Update-DR of BIST_CTRL starts a run only with
a nonzero mask and while no run is pending. It clears the status copy. Every other instruction code
selects the one-bit bypass register. A selected engine takes no new
candidate, finishes the candidates that it holds and then runs, and APB
register STATUS shows it in bits 15:8 until it ends. In the top bench each
run on idle engines read done at the second status scan.

A set bit in bits 97:2 marks a failing macro. Bit 12e + 2 + m is macro m
of engine e, as the table below gives.

.. table:: Fail flags of engine e

   ========  ========================
   m         Macro
   ========  ========================
   0         soft buffer
   1 to 8    metric banks 0 to 7
   9 to 11   survivor macros 0 to 2
   ========  ========================

A core reset during a run ends it with done 1 and abort 1, as does a start
issued while the core is in reset. A TAP reset aborts the run and clears
the status copy to 0. The status copy never shows an earlier run's result
for the current run.

7 ECO provision
===============

7.1 Spare cells
---------------

Both levels carry spare cells for metal-only fixes, in clusters of forty:
six NAND2x1, six NOR2x1, four INVx1, two INVx2, three AOI21x1, three
OAI21x1, three XOR2x1, two AO22x1 (a 2:1 mux with an inverter), two BUFx2,
two BUFx4, four SDFHx1, two SDFHx2 and one ICGx1, all RVT. Each cluster
also holds eight TIELOx1 cells that tie every spare input low, twelve inputs
to each. Outputs are open. The spare flops' clock pins are tied low too,
off the clock tree, so a fix that uses one must connect its clock pin to a
leaf net of the tree.

A spare is named ``spare_<region>_<n>_<kind>_<i>``, for example
``spare_acs_3_nand2_0``, and a tie cell ``spare_<region>_<n>_tie_<i>``,
whose output net is ``spare_<region>_<n>_tie_<i>_net``. The kinds are
``nand2``, ``nor2``, ``inv1``, ``inv2``, ``aoi21``, ``oai21``, ``xor2``,
``ao22``, ``buf2``, ``buf4``, ``sdfh1``, ``sdfh2`` and ``icg``. Each engine
instance holds the engine's sixteen clusters, under its own instance name.

The tables below give each cluster's region and the centre at which the
flow placed it, in the level's own frame, from ``reports/spares.txt`` of
each level's placement. Every register lies within 30 um (engine) or
50 um (top) of a cluster's centre, by the Manhattan distance.

The table below gives the engine's clusters, with the count of registers
nearest to each.

.. table:: Engine spare clusters

   =====================  =========  ======  ======
   Cluster                Registers  x (um)  y (um)
   =====================  =========  ======  ======
   ``spare_acs_0``              619    56.7    38.0
   ``spare_acs_1``              154    18.3   116.0
   ``spare_acs_2``              460    57.7    95.6
   ``spare_acs_3``              240     8.3    56.0
   ``spare_acs_4``              194    19.7    84.0
   ``spare_acs_5``              223    44.3   121.4
   ``spare_acs_6``              447    43.8    64.0
   ``spare_acs_7``              463    24.2    34.0
   ``spare_acs_8``              487    40.7    12.8
   ``spare_control_0``          365    22.6    11.7
   ``spare_control_1``          414    65.8     6.1
   ``spare_traceback_0``        274   113.0     3.0
   ``spare_traceback_1``        293   109.4    39.1
   ``spare_traceback_2``        320    90.9    17.9
   ``spare_traceback_3``        247    76.9    38.3
   ``spare_traceback_4``        371   120.0    15.4
   =====================  =========  ======  ======

The top's clusters lie along the spine and in the bay, as the table below
gives for the release 1.3 layout, each with the registers nearest to it at
global placement and the centre of its cells in the final layout.
Clusters ``spare_spine_3`` and ``spare_spine_9`` each serve one register,
which global placement had put far from the others.

.. table:: Top spare clusters

   ==================  =========  ======  ======
   Cluster             Registers  x (um)  y (um)
   ==================  =========  ======  ======
   ``spare_bay_0``           146    10.2   239.8
   ``spare_bay_1``           159    51.2   217.2
   ``spare_spine_0``       1,101   215.1   157.0
   ``spare_spine_1``         251   597.4   168.6
   ``spare_spine_2``         168   414.1   169.0
   ``spare_spine_3``           1    86.6   139.3
   ``spare_spine_4``          76   535.2   170.5
   ``spare_spine_5``         317   308.4   169.0
   ``spare_spine_6``         448   132.4   174.8
   ``spare_spine_7``       1,325   181.0   160.1
   ``spare_spine_8``       1,206   245.6   160.7
   ``spare_spine_9``           1   209.7   176.2
   ``spare_spine_10``        243   358.6   170.6
   ``spare_spine_11``        155   472.9   168.5
   ==================  =========  ======  ======

7.2 Revision fields
-------------------

The ID register's VERSION field (bits 11:4) and the IDCODE's version field
(bits 31:28) come from one tie cell per bit, instances
``u_revision.u_id_version_<b>.g_high.u_tie`` (TIEHIx1) or
``u_revision.u_id_version_<b>.g_low.u_tie`` (TIELOx1), and
``u_revision.u_tap_version_<b>`` likewise. Beside each stands the opposite
tie cell, named after it with ``_opposite``, whose output is open. Release
1.1 reads VERSION 0x11 and IDCODE version 2. A metal-only change sets a bit
by moving its loads onto the opposite cell, and *barisal-lvd interface
specification*, Section 5.1, gives the encoding.

7.3 Release 1.2
---------------

Release 1.2 was made by metal alone on the release 1.1 layouts of both
levels, as *barisal-lvd design specification*, Section 14.5, gives. For
the chip it changes the items in the table below, and nothing else: the
outline, the pins, the engines' positions, the grid and the bumps are
those of release 1.1, and the engine's abstract is the same file.

.. table:: Changes of release 1.2

   ==============================  ===================  ===================
   Item                            Release 1.1          Release 1.2
   ==============================  ===================  ===================
   ``res_data[95]``                0                    AMBIG
   CTRL reset value                0x0000_FF01          0x0000_FF00
   ``llr_ready`` after reset       high once CTRL is    low until ENABLE
                                   taken up             is written
   VERSION, ID register            0x11                 0x12
   IDCODE version                  2                    3
   Engine views                    release 1.1          Liberty, netlist,
                                                        SPEF and GDS anew
   ==============================  ===================  ===================

The engine's Liberty views differ from release 1.1's in the minimum period
of ``core_clk`` (1,014.5 ps at SS, against 973.4 ps), which the gates of
AMBIG set, and in the arcs of ``res_data`` by less than a picosecond. The
start-up sequence of Section 3.3 serves both releases.

7.4 Release 1.3
---------------

Release 1.3 lays the top out again from its patched RTL, as *barisal-lvd
design specification*, Section 14.6, gives, on release 1.2's engine. The
outline, the pins, the engines' positions, the grid and the bumps are those
of release 1.1, and the engine's views and abstract are release 1.2's. For
the chip it changes the items in the table below.

.. table:: Changes of release 1.3

   ==============================  ===================  ===================
   Item                            Release 1.2          Release 1.3
   ==============================  ===================  ===================
   ``pready`` after ``presetn``    first high at the    first high at the
   rises                           sixth ``pclk`` edge  ninth ``pclk`` edge
   First read after an APB reset   0 from STATUS and    current values
                                   the counters
   STATUS bit 16                   could miss a core    1 from a core reset
                                   reset of four        until 32 ``core_clk``
                                   ``core_clk`` cycles  cycles after it
   CANDIDATES bits 15:0            first beat counted   first beat counted
                                   at the framer        at its transfer
   VERSION, ID register            0x12                 0x13
   IDCODE version                  3                    4
   Top views                       release 1.1's        GDS, netlist, SPEF
                                   cells and wires      and constraints anew
   ==============================  ===================  ===================

8 Estimates
===========

Some figures rest on views or inputs that are not final. The table below
lists them.

.. table:: Figures that are estimates

   ==============================  ==================================================
   Figure                          Reason
   ==============================  ==================================================
   Slack of paths through SRAMs    the kit's fakeram and fakeregfile macros have a
                                   typical timing view only
   Top slack (Section 4)           the engines are placed as abstracts and timed by
                                   their Liberty views. A flat analysis of the
                                   final netlists and parasitics of both levels
                                   gave setup +90.4 ps at SS, and hold +10.2 ps
                                   at FF in functional and in shift mode, in
                                   release 1.3 (release 1.2: +96.5, +6.1 and
                                   +3.4 ps).
   IR drop and power (Section 5)   SRAM power comes from the typical views and the
                                   macro power that the specification states, the
                                   activity from a simulation without cell delays
                                   (no glitch power)
   ==============================  ==================================================

In release 1.3 the engine is signed off (runs S14 and SR6). The top is not
signed off: its whole run TS20 ended with SIGNOFF OPEN, every check passed
but the mutant score of its testbench, and its run at the release bars
(TSR6) fails on that item. Releases 1.1 and 1.2 stood the same way (runs
S8, SR2, TS13 and TSR2, and S10, SR3, TS15 and TSR3).
