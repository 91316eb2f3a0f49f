.. ============================================================================
.. eco_trial_1.rst: runs M1 and M2, trial metal-only change to 1.2
.. ============================================================================

=========================================================
Runs M1 and M2: trial metal-only change to release 1.2
=========================================================

1 Change
========

Runs M1 (engine) and M2 (top) applied the change lists of
``eco/trial_1_2/`` to the release 1.1 final databases of both levels with
the metal-only stage (``flow/engine/metal_eco.tcl`` and
``flow/top/metal_eco.tcl``), through ``make eco-trial``. The starts were
``build/lvd_engine/final/lvd_engine.odb`` of 02:47 UTC and
``build/barisal_lvd/final/barisal_lvd.odb`` of 03:09 UTC, whose DEF files
begin with the SHA-256 digits ``dc73d7c4`` and ``c854e11f``, the same as
those of the release 1.1 build from a clean clone. Both runs wrote
to a scratch folder outside the build (``ECO_TRIAL_DIR`` set to
``/var/cache/barisal-lvd/eco_trial``), and nothing of theirs was copied
into the build or released. The stage ran on 4 threads.

At the top, the ID register's VERSION field was set to 0x12 and the IDCODE
version to 3, as release 1.2 reads them. Three bits change: bits 0 and 1 of
VERSION and bit 0 of the IDCODE version. The load of each bit moved from
its tie cell to the opposite tie cell beside it, on a new net. The RTL that
gives the same values is ``eco/trial_1_2/rtl.patch``, which sets the
localparams of ``top_revision`` to 8'h12 and 4'h3. It applies to the
current RTL (``git apply --check``) but was not applied, and no check of
these runs reads the RTL.

On each level one signal net was passed through two spare inverters of
the nearest cluster, so that its function stays. The stage found it by
query (``rebuffer densest``): the 10 um bin of the core with the highest
density of logic cells (spare, fill, decap and tap cells left out, over the
bin's area outside macros), the spare cluster whose centre lies nearest to
that bin and that still has two free inverters, and, among the nets driven
by a netlist gate inside the bin, the one with the most setup slack at its
driver. Nets with a port, macro, clock, scan enable, scan input or tie cell,
and nets driven by buffers or by cells that repair inserted, were left out.
The table below gives the choice on each level.

.. table:: Nets passed through spare inverters

   ====================  ==============================  ==============================
   Figure                M1, engine                      M2, top
   ====================  ==============================  ==============================
   Densest bin (um)      x 50 to 60, y 30 to 40          x 180 to 190, y 160.54 to 170.54
   Bins in the core      196                             2016
   Logic density         66.9% of the free area          66.0% of the free area
   Cluster               ``spare_acs_0``, 4.38 um away   ``spare_spine_0``, 19.71 um away
   Candidate nets        250                             254
   Net                   ``_24054_``                     ``_01186_``
   Driver                ``_45017_/Y`` (INVx1)           ``u_derate.read_address[34]$_DFF_P_/QN``
   Load                  ``u_trellis.u_issue``           ``load_slew5156/A`` (a buffer)
                         ``.meta[3][14]$_DFF_P_/D``
   Spares                ``spare_acs_0_inv1_0``, ``_1``  ``spare_spine_0_inv1_0``, ``_1``
   Spare to the load     8.80 and 8.64 um                14.58 and 14.90 um
   ====================  ==============================  ==============================

Every spare lay within its level's reach of 30 um (engine) or 50 um (top)
of the load, and no cluster had to be passed over. Both spares' inputs left
their tie nets (``spare_acs_0_tie_2_net``, ``spare_spine_0_tie_2_net``)
first, and their dont_touch was cleared.

2 Routing and timing
====================

The stage routed the touched nets inside an incremental global route and a
detailed route of the whole block, on the same layers as the level's flow.
It then compared every cell's master, place, orientation and status with
the start, fill and decap cells included, and stopped on any difference.
Nothing differed in either run.

.. code-block:: text

   M1: nets touched: 4
   M1: nets whose wires changed: 5, 1 of them untouched by the changes
   M1: router violations: 0, antenna violations: 0
   M1: cells added, removed, resized or moved: none of 84597
   M2: nets touched: 10
   M2: nets whose wires changed: 10, 0 of them untouched by the changes
   M2: router violations: 0, antenna violations: 0
   M2: cells added, removed, resized or moved: none of 164402

The nets touched were, in the engine, the chosen net, the two spare
outputs and the tie net, and at the top, the same four, the three old
revision nets and the three new ones. The router also rewired one net in
the engine that no change touched (``_23418_``).

The stage extracts the parasitics of the start and of its result with the
kit's rules, as the flow's last stage does. The table gives the worst slack
of each scene in ps, before and after, and the worst slack at the loads of
the net that was passed through the spares.

.. table:: Slack before and after (ps)

   =====================  =========  =========  =========  =========
   Scene                  Setup                 Hold
   ---------------------  --------------------  --------------------
   \                      before     after      before     after
   =====================  =========  =========  =========  =========
   M1 slow                137.6      137.6      16.4       16.4
   M1 fast                287.8      287.8      9.3        9.3
   M1 at the net's load   928.3      875.2      32.8       52.2
   M2 func, slow          94.4       94.4       30.9       30.9
   M2 func, fast          260.5      260.5      7.5        7.5
   M2 shift, slow         5055.5     5055.4     30.9       30.9
   M2 shift, fast         5496.3     5496.3     7.5        7.5
   M2 at the net's load   756.4      676.2      42.9       72.8
   =====================  =========  =========  =========  =========

The two inverters and their detour cost 53 ps of setup on the engine's net
and 80 ps on the top's, and added hold margin. No worst slack of either
level moved by more than 0.1 ps, and no total negative slack arose.

In its last repeat run M1 took 10.8 s from the change list to the
extracted result, 2.1 s of it routing, and run M2 took 75.6 s, 60.3 s of it
routing. Earlier repeats took up to 15 s and 118 s while a sign-off run
shared the machine. Streaming the GDS took 10 s for the engine and 24 s
for the top.

3 Sign-off
==========

Each trial was judged by ``make eco-trial-signoff-*`` with the groups
frozen, layout, decks and timing, on 4 cores. The configurations
``signoff/eco_trial/*.toml`` repeat each level's own, with the trial's DEF
and GDS and a frozen table whose start is the level's release 1.1 final
DEF. The engine keeps its base layers, placement, clock tree, ports, pins,
pin order, outline and logic. The top keeps the same but logic, since its
constants change. The top reads the release 1.1 engine views and GDS, as
its own configuration does, and not the engine trial.

Sign-off run MS1 of run M1 passed every check that it ran in 27 minutes.
Its frozen figures equal the stage's own count.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 339 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  lvs          7 of 7 items passed, 387 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5
   SIGNOFF PARTIAL lvd_engine-eco_trial (not signed off): 17 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, rebuilt, levels, goals, faults, record

Run MS2, the slack check alone on the engine's start, gave the same
figures in every mode and corner as run MS1: setup 148.05 ps at SS and hold
11.89 ps at FF in the functional mode.

Sign-off run MS3 of run M2 was stopped from outside after 75 minutes,
while its DRC had read 166 of its 404 windows, and it wrote no report. Every
other check that it ran had its verdict by then.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 281 s
   PASS  slack        48 of 48 items passed, 629 s
   PASS  electrical   13 of 13 items passed, 622 s
   PASS  clocks       22 of 22 items passed, 1101 s
   PASS  lvs          7 of 7 items passed, 1251 s
   PASS  routing      6 of 6 items passed, 1934 s
   ERROR power        0 of 1 items passed, 1000 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: [99.229 ns] ERROR ID at start reads 4c560128: VERSION (bits 11:4) is 12, expected 11
   ERROR ir           0 of 1 items passed, 1000 s

Placement, grid, macros, parasitics, corners, exceptions, constrained and
sdc passed as well, and antenna was N/A. By the timing tables of run MS3,
the worst setup slack was 107.4 ps (functional mode, SS) and the worst hold
slack 5.1 ps (shift mode, FF).

The power and IR drop checks run the bench's workload on the final
netlist, and the bench holds the release 1.1 values (``ID_VERSION`` 8'h11
and ``IDCODE_VERSION`` 4'h2) as its own constants. The workload decoded
its 120 candidates and checked every result, and its one error was the ID
read at the start, 0x4C56_0128, which is the value of release 1.2. So
these two checks cannot pass on a release 1.2 layout until the bench takes
the version of the layout it runs on. The IDCODE was read in a gate-level
run of the bench's ``bist`` test (untimed, with the kit's cell models) on
the trial's top netlist and the release 1.1 engine netlist. It read
0x3B1D_0001 at each of its three IDCODE checks, and these were the run's
only errors (64 results checked, 55 s).

Sign-off run MS4 then judged the frozen table and DRC again, alone, in 86
minutes, once no other top sign-off was running.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 180 s
   PASS  drc          3 of 3 items passed, 5136 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
   SIGNOFF PARTIAL barisal_lvd-eco_trial (not signed off): 2 passed; not run: ...

Its nets_rerouted equals the stage's count of 10. Its cells_added of 3
stands beside placement and base layers with no change, and the netlists
that the check wrote from the start and the final DEF hold the same
164,402 instances. The three opposite tie cells, whose outputs were open at
the start and now drive the read logic, are the likely count, but the
figure was not traced further. In the engine, whose spares were on tie
nets at the start, it was 0. The frozen check of release 1.2, which makes the same
version change, names the three cells in its netlist item:
``u_revision.u_id_version_0.g_high.u_tie_opposite``,
``u_revision.u_id_version_1.g_low.u_tie_opposite`` and
``u_revision.u_tap_version_0.g_low.u_tie_opposite`` (record
``release_1_2.rst``).

4 Checks of the stage
=====================

``make eco-trial-bad`` ran the engine stage on two change lists that it
must refuse, and it stopped on both before writing a database: a line that
would place a cell (``'place' is no metal-only change``) and a spare's
input left open (``input spare_acs_0_nand2_0/A is open``). The guard that
compares the cells after routing was shown to fail once, outside the
flow, on a copy of the engine's start in which a decap cell was moved by
one site, a spare resized and a cell added: it named all three. The stage
was also run a second time on run M1's own result, which took the next two
inverters of the same cluster for another net of the same bin, and once
with ``net``, ``connect``, ``disconnect`` and an explicit ``rebuffer``
line. Both routed without violations. Run M1 was repeated after its
sign-off run with the stage's final text, and its DEF was the same byte
for byte.

5 Not checked
=============

The equivalence, RTL, structure and gate-level simulation checks of
sign-off were not run on either trial. The engine trial was not simulated,
so its rebuffered net rests on the stage's connection checks and the frozen
logic item. At the top, the workload of the power check also exercised the
trial's netlist and checked all its results. The top trial holds the
release 1.1 engine, so no run combined the two trial layouts. The RTL patch
was not simulated. The DRC deck read a sample of windows, 40 of 196 in
the engine and 404 of 2016 at the top, as sign-off draws them.
