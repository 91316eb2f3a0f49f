.. ============================================================================
.. eng_route_2_signoff.rst: runs R4 to R10, sign-off of the routed engine
.. ============================================================================

=================================================
Runs R4 to R10: sign-off of the routed engine
=================================================

1 First sign-off run
====================

Run R4 was routed with no router violation and went through a whole
sign-off run (S1). Timing met setup by 129 ps and hold in functional mode at
every corner, and DRC, LVS, routing, clocks and power passed. Six checks
failed, with the lines below.

.. code-block:: text

   fail slew/func/SS: 323 pins over; worst u_trellis.g_acs[2].u_acs.sum_a[3][2]$_DFF_P_/SE 0.3694 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: bist_abort, bist_start, ld_valid, res_ready, scan_in[0] and 3 more
   fail hold/shift/SS: -0.048248 ns (at least 0), scan_in[3] to u_ctrl.res_data[66]$_DFFE_PP_/SI; 4 of 12025 endpoints miss
   fail drop/VDD: 1.3386 % (at most 0.8), 9.37 mV at u_trellis.u_banks.g_bank[4].u_bank.u_macro (39.112, 123.504)
   fail drop/VSS: 1.4366 % (at most 0.8), 10.1 mV at u_trellis.u_banks.g_bank[7].u_bank.u_macro (39.112, 64.224)
   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The exceptions check of S1 read the functional constraints while they were
being edited, so its result was dropped. The record check failed because
``runs/signoff.csv`` had no row for the engine yet.

2 Causes and fixes
==================

**Scan enable slew.** The functional constraints hold ``scan_en`` by case
analysis, so no repair step touched the scan enable tree, and one leaf net
of the placement's tree reached 0.37 ns once routed. The global route and
the repair on extracted wires now free ``scan_en`` for the design repair
alone and read the constraints again afterwards.

**Port buffers.** Eight inputs met logic directly. Every input now gets a
buffer before the clock tree (43 buffers), and ``scan_en`` keeps its own
tree.

**Scan hold.** The functional constraints had a false hold path from
``scan_in``, so the flow never repaired the first flop of each chain, and
only the shift mode saw it. The scan ports now have a zero delay on
``core_clk`` in functional mode and keep their hold check. The same change
ends the four unconstrained endpoints that the placed design check listed.
The early sign-off run on the placed engine passed with it (constraints,
exceptions, sdc and taps).

**IR drop at the banks.** Each bank is 6.08 um wide, and the core grid lays
one M5 strap pair over it. The bank's current passes the few vias of that
pair, and the drop peaked at the bank centres. Run R8 halved the M5 strap
pitch of the whole core to 2.7 um, which overflowed 537 gcell edges, mostly
at the survivor channel mouths. Run R9 instead gives each bank a macro grid
of three M5 strap pairs, kept 1 um clear of its pin edge. In run R9's
sign-off run (S2) the banks were clear, and the drop moved to a survivor's
clock buffer in the channel mouth, where no M5 strap runs.

.. code-block:: text

   fail drop/VDD: 1.0216 % (at most 0.8), 7.15 mV at clkbuf_macro_14347 (63.612, 49.41)
   fail drop/VSS: 0.82814 % (at most 0.8), 5.8 mV at clkbuf_macro_14347 (63.612, 49.14)

Run R10 puts each survivor's clock buffer under the survivor's first
columns, among its row registers and under the M5 straps. S2 was stopped
after its IR result. Electrical, slack, clocks, exceptions, sdc, routing,
LVS and the RTL check had passed in it.

3 Results
=========

The table compares the sign-off runs.

.. table:: Sign-off runs S1 to S3

   ==========================================  ==========  ==========  ==========
   Figure                                      S1 (R4)     S2 (R9)     S3 (R10)
   ==========================================  ==========  ==========  ==========
   Setup WNS, all modes and corners (ns)       +0.129      met         +0.126
   Hold WNS, all modes and corners (ns)        -0.048      met         +0.012
   Pins over their slew limit                  323         0           0
   Inputs without a buffer                     8           0           0
   IR drop, VDD / VSS (%)                      1.34/1.44   1.02/0.83   0.64/0.65
   Router violations                           0           0           0
   DRC and LVS                                 pass        LVS pass    pass
   Power (mW)                                  85.8        --          85.8
   Checks failed                               6           --          1
   ==========================================  ==========  ==========  ==========

Run R10 passed every check of S3 but one. In functional mode setup has
126 ps to spare at SS and hold 11.5 ps at FF, and shift mode has the same
hold figures. The worst setup
paths end in the ACS array (``take_b``, ``margin_diff``), at ``res_valid``,
in ``u_mbist.fail`` and in ``u_crc.remainder``, each with 115 to 145 ps to
spare by the flow's own extraction, so none of the three RTL changes that
placement suggested is needed for timing now. Clock latency is 221 ps, the
skew 62 ps and the clock slew at the registers 30 ps. Of the 85.8 mW, the
macros' stated power is 73.9 mW.

.. code-block:: text

   SIGNOFF FAIL lvd_engine (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

4 Left open
===========

The mutants check fails on the bench, not on the layout: 22 of 30 mutants
were caught (85% is needed), the same in S1 and S3. S3 wrote the engine's
first rows of ``runs/signoff.csv``, so its record check was not compared.
The layout was judged on one placement seed. The final netlist passed the
X check and the scan shift check of the project's own checks, but these are
not part of the sign-off run, and neither was run on the top.
