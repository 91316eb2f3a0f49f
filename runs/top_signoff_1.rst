.. ============================================================================
.. top_signoff_1.rst: sign-off runs TS1 to TS6 of the top layout
.. ============================================================================

==========================================
Sign-off runs TS1 to TS6 of the top layout
==========================================

1 Result
========

Run TS1 took the layout and timing checks on the layout of run T4, and run
TS3 the same checks on run T6. Run TS4 is the whole sign-off of run T6, and
run TS5 repeats its power and drop checks with the engines' power. Run TS6
took the layout, timing, power and drop checks on run T7, which mends the
one layout fault that the deck found in run T6. The other failures of TS4
lie in the RTL, the constraints and the configuration. The drc check of
TS4 never ended, because the run was stopped in it.

The tables below give the slack of run TS4 by mode and corner, on extracted
wires, with the engines timed by their Liberty views.

.. table:: Worst setup slack of run TS4 (ns)

   ======  ========  ========  ========
   Mode    SS        TT        FF
   ======  ========  ========  ========
   func    +0.104    +0.222    +0.285
   shift   +4.860    +5.214    +5.404
   ======  ========  ========  ========

No setup path fails, so the total negative slack is 0 in every mode and
corner.

.. table:: Worst hold slack of run TS4 (ns)

   ======  ========  ========  ========
   Mode    SS        TT        FF
   ======  ========  ========  ========
   func    +0.034    +0.021    +0.010
   shift   +0.034    +0.021    +0.010
   ======  ========  ========  ========

The layout figures of run TS4 follow.

.. table:: Layout figures of run TS4

   ========================================  ====================
   Figure                                    Value
   ========================================  ====================
   Die                                       620.352 x 311.040 um
   Utilization (cells, taps, engines)        74.1%
   Top cell area, without fill and taps      3,894.7 um2
   Router violations, opens, shorts          0, 0, 0
   Port register skew, core_clk at SS        18.5 ps (limit 55.6)
   Worst clock slew at TT                    26.4 ps (limit 60)
   Static drop, engines at 85.8 mW (TS5)     VDD 1.11%, VSS 0.94%
   Power, engines at 85.8 mW (TS5)           693.1 mW
   ========================================  ====================

Run TS6 on run T7 passed all eight of its checks (placement, grid, routing,
slack, clocks, electrical, power and drop). The table gives its figures
beside those of run TS4.

.. table:: Runs TS4 and TS6

   ========================================  ============  ============
   Figure                                    TS4 (T6)      TS6 (T7)
   ========================================  ============  ============
   Setup slack, func at SS (ns)              +0.104        +0.099
   Hold slack, func and shift at FF (ns)     +0.010        +0.010
   Top cell area (um2)                       3,894.7       3,904.0
   Static drop on VDD, engines at 85.8 mW    1.11% (TS5)   1.23%
   Static drop on VSS, engines at 85.8 mW    0.94% (TS5)   0.96%
   Router violations, opens, shorts          0, 0, 0       0, 0, 0
   ========================================  ============  ============

2 Failing items
===============

The lines below are from the report of run TS4.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 25 unread inputs not listed under [[allow]]
         what = "unread_input": pstrb[2], pstrb[3], pwdata[16], pwdata[17],
         pwdata[18] and 20 more
   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 36 crossings with no [[crossing]] entry:
         scan_in[31] (asynchronous) to u_engine_7.scan_in[3] (core_clk),
         u_engine_0.res_list_acs[3] (asynchronous) to u_apb.prdata[3] (pclk)
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=smoke: fails from seed1, seed2, seed3: %Error:
         eng_acs.sv:254: Assertion failed in
         barisal_lvd_tb.dut.u_u_engine_1.u_trellis.g_acs[5].u_acs: eng_acs:
         level 2 metrics -466 apart

The unread APB inputs and the unlisted crossings need entries in the
sign-off configuration, or a change to the RTL. The scan inputs of the
engines are bounded only by ``set_max_delay`` in functional mode, and the
engines' ``res_list_acs`` outputs are constants read on ``pclk``. The
netlist simulation fails in the engine's own metric-spread assertion from
random start states, in the synthesized netlist as well as the final one,
so it does not come from the layout.

The drc check cuts the die into 404 windows of 10 um and runs the kit's
deck on each, about two windows a minute with 4 cores. Run TS4 was stopped
after 143 windows, once run T7 had replaced its layout, so drc has no
verdict. In those windows, the markers outside the rules that stock blocks
also break were these.

.. table:: Deck markers beyond the stock rules, 143 windows of TS4

   ==============  =======  =======  ==========================================
   Rule            Top      Engines  Place
   ==============  =======  =======  ==========================================
   M7.W.2          1,273    0        the top's 1 um M7 straps (at most 0.64 um)
   blank name      6,971    286      not traced (0.25 nm corners)
   GCUT.AUX.1      236      8        not traced
   M4.W.5          42       2        signal wires near the spine
   V1.M2.EN.2      22       1        signal vias
   M2.A.1          16       0        signal wires in the spine
   M3.A.1          4        0        signal wires in the spine
   ==============  =======  =======  ==========================================

Run T7 takes M7 to 0.6 um. The markers with a blank name and those of
GCUT.AUX.1 also lie inside the engines, whose own run passed drc on other
windows, and have not been traced. The remaining few lie in the top's
signal wiring in the spine, where the router reported no violation, and
have not been mended.

3 Cause and fix
===============

Run TS4 found the engines at no power, because their timing views carry
none, so its drop of 0.21% and 0.27% was that of the top's cells alone. The
configuration now gives each engine the 85.8 mW of its own sign-off run,
and run TS5 repeated the power and drop checks with it.

.. table:: Static drop

   ======  ===============  ===============
   Net     TS4 (no engine)  TS5 (8 x 85.8)
   ======  ===============  ===============
   VDD     0.21%            1.11%
   VSS     0.27%            0.94%
   ======  ===============  ===============

4 Not checked
=============

The top was built on a copy of the engine's views taken before the
engine's last routed run, so the check levels, which needs a passing whole
run of the engine on this GDS, cannot pass. That engine run also failed
its mutants check. Timing inside the engines rests on their Liberty views,
and no flat timing across the hierarchy was run. The engines' SRAM views
are typical only, so the figures that rest on them are estimates.
