.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

==============================
barisal-lvd integration notes
==============================

1 Block
=======

barisal-lvd is delivered as one hard macro, ``barisal_lvd``, that contains
eight copies of the hard partition ``lvd_engine``. The hand-off views of both
levels are built by ``make`` from this repository (GDS, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF and SDC).

2 Connections
=============

2.1 LLR source
--------------

The demapper drives the LLR stream from the west edge and must sit beside
the block, because the input budget leaves it 445 ps of the 1,111 ps period.
It must be reset by the same ``rst_n`` as the block. After a core reset the
block takes the first beat it accepts as a first beat with a descriptor, so
the demapper must drop a candidate that the reset cut and start again with a
first beat.

2.2 Result sink
---------------

The DCI parser takes results on the east edge with 611 ps of the period
outside the block. Results of different engines leave in completion order,
and the tag in each result identifies its candidate.

2.3 Test access
---------------

``tdo`` is launched on the rising edge of ``tck``, so that the 20 ns output
budget holds at 25 MHz. The chip's TAP network must retime it to the falling
edge at the chip pin, as IEEE 1149.1 requires there. ``trst_n`` resets the
TAP asynchronously and works with ``tck`` stopped.

The 35 scan chains run from ``scan_in`` to ``scan_out``. Chains 0 to 31
belong to the engines (chain 4e + c is chain c of engine e), chains 32 and 33
to the top's ``core_clk`` flops and chain 34 to its ``pclk`` flops. The TAP's
own flops are on no chain.

2.4 Clocks and resets
---------------------

``core_clk``, ``pclk`` and ``tck`` enter on the west edge and are
asynchronous to each other. ``rst_n`` and ``presetn`` must be held low for at
least four cycles of their clock with the clock running, because they act
through two-flop synchronizers.

3 Floorplan and power
=====================

The block is a 2:1 rectangle with the engines in two rows of four around a
central spine. The thermal sensor and process monitor keep-out of
45 x 45 um lies in the lower row between engines 6 and 7. No cell of the
block is placed in it and no core bump may sit above it, since the sensor's
own analog supply bumps are there.

The block's power straps reach M9. Bumps are expected on a 50 um lattice
from (25, 25) um in block coordinates, VDD where the column and row indices
sum to an even number and VSS otherwise, except where a bump's 20 um pad
would overlap the keep-out. The static IR-drop limit of 3% at 1.25 times peak
power is shared as 1.0% for the engine and 2.0% for the top at that power.
