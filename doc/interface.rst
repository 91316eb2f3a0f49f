.. ============================================================================
.. interface.rst: ports, registers and transfer rules
.. ============================================================================

=====================================
barisal-lvd interface specification
=====================================

1 Clocks and resets
===================

The block has three clocks, asynchronous to each other, and a reset for
each.

.. table:: Clocks and resets

   ============  ==========================  ===========  =============================================
   Clock         Period                      Reset        Reset acts
   ============  ==========================  ===========  =============================================
   ``core_clk``  1.111 ns                    ``rst_n``    synchronously, through a two-flop synchronizer
   ``pclk``      5.0 ns, at most 5.9 ns      ``presetn``  synchronously, through a two-flop synchronizer
   ``tck``       40 ns, at most 47 ns while  ``trst_n``   asynchronously on the TAP's flops
                 it runs
   ============  ==========================  ===========  =============================================

The longest periods follow from the crossings' settle counts. The status
copy on ``pclk`` needs six ``pclk`` cycles within 32 ``core_clk`` cycles, and
the BIST status on ``tck`` six ``tck`` cycles within 256 ``core_clk`` cycles.

``rst_n`` and ``presetn`` must be held low for at least four cycles of their
clock, with the clock running. ``trst_n`` acts with ``tck`` stopped.

The engine's own ``rst_n`` (Section 3) must be held low for at least two
cycles of ``core_clk``. The engine registers it once more, so after a
single-cycle pulse ``ld_ready`` can still be high at the edge that ends the
reset, and the word transferred at that edge is discarded.

1.1 Core reset alone
--------------------

A core reset aborts every candidate, in the top and in the engines, and
discards every result not yet accepted on ``res``. A running BIST ends with
its abort flag set (Section 6.3). The APB registers and the TAP keep their
state. The core-side copy of CTRL returns to the register's value within
four ``pclk`` and four ``core_clk`` cycles after release, and the core
accepts no candidate before that. The counters of Section 5 are core
registers and clear. The reset acts through a two-flop synchronizer, so it
takes effect at the third rising edge after ``rst_n`` falls. From then on
``llr_ready`` and ``res_valid`` are low, and ``llr_ready`` stays low for at
least two cycles after the synchronized reset ends, that is at least at the
first five rising edges of ``core_clk`` after ``rst_n`` rises.

A candidate cut by a core reset gives no result. The first beat accepted
after the reset is always taken as a first beat, with its descriptor. The
LLR source is in the same reset domain: it must drop the interrupted
candidate and start its next transfer with a first beat.

1.2 APB reset alone
-------------------

An APB reset returns CTRL to its default, which the core takes up within
four ``pclk`` and four ``core_clk`` cycles after release. Candidates in
flight complete. From release 1.2 the default has ENABLE = 0, so the block
takes no new candidate after an APB reset until software writes ENABLE
again. ``pready`` is low from the third rising edge of ``pclk`` after
``presetn`` falls until five cycles after the synchronized reset ends, and
is first high at the ninth rising edge of ``pclk`` after ``presetn`` rises.
By then the status copy taken after the reset has arrived, so the first
read returns current values.

1.3 TAP reset alone
-------------------

A TAP reset (``trst_n`` low, or five ``tck`` cycles with ``tms`` high) puts
the TAP in Test-Logic-Reset with IDCODE selected, clears the TAP's BIST
status copy and aborts a running BIST. Decoding goes on.

2 Top ports
===========

.. table:: Ports of ``barisal_lvd``

   =================  ====  =====  ========  =====================================
   Port               Dir   Width  Clock     Function
   =================  ====  =====  ========  =====================================
   ``core_clk``       in    1      --        core clock
   ``rst_n``          in    1      --        core reset, active low
   ``llr_valid``      in    1      core_clk  beat valid
   ``llr_ready``      out   1      core_clk  beat accepted when both are high
   ``llr_data``       in    48     core_clk  eight 6-bit LLRs, lane l in 6l+5:6l
   ``llr_desc``       in    32     core_clk  descriptor, first beat only
   ``llr_last``       in    1      core_clk  last beat of a candidate
   ``res_valid``      out   1      core_clk  result valid
   ``res_ready``      in    1      core_clk  result accepted when both are high
   ``res_data``       out   96     core_clk  result (spec Section 3.2)
   ``pclk``           in    1      --        APB clock
   ``presetn``        in    1      --        APB reset, active low
   ``psel``           in    1      pclk      APB4
   ``penable``        in    1      pclk      APB4
   ``pwrite``         in    1      pclk      APB4
   ``paddr``          in    12     pclk      APB4, byte address
   ``pwdata``         in    32     pclk      APB4
   ``pstrb``          in    4      pclk      APB4 byte strobes
   ``pprot``          in    3      pclk      APB4, ignored
   ``prdata``         out   32     pclk      APB4
   ``pready``         out   1      pclk      APB4
   ``pslverr``        out   1      pclk      APB4
   ``tck``            in    1      --        TAP clock
   ``tms``            in    1      tck       TAP
   ``tdi``            in    1      tck       TAP
   ``tdo``            out   1      tck       TAP, launched on the rising edge
   ``trst_n``         in    1      --        TAP reset, active low
   ``scan_en``        in    1      --        scan shift enable
   ``scan_in``        in    35     --        scan chain inputs
   ``scan_out``       out   35     --        scan chain outputs
   =================  ====  =====  ========  =====================================

Both streams follow the usual valid/ready rule: a transfer takes place at a
rising edge where valid and ready are both high, and a source holds valid and
its data until then. ``llr_ready`` may fall and rise at any time. Results of
one engine leave in the order in which it was loaded. Across engines the
order is free, and the tag identifies each result.

2.1 Requests that meet
----------------------

.. table:: Outcomes where requests meet

   ============================================  ===================================================
   Case                                          Outcome
   ============================================  ===================================================
   Results of several engines waiting at once    all leave, in an order that is free
   An error result beside engine results         the error result takes a turn of the round-robin
                                                 output stage, in an order that is free
   APB write of CTRL while a candidate arrives   ENABLE is read at each first beat and ENGINE_MASK
                                                 at each dispatch; a candidate already accepted or
                                                 dispatched completes
   BIST start while an engine decodes            the engine takes no new candidate, finishes the
                                                 candidates it holds, then runs BIST
   A load into an engine that is decoding        the load shares the soft buffer's single port and
                                                 may take up to 1.6 times as many cycles
   APB read of a counter while it counts         the value read is one the counter held within the
                                                 last eight ``pclk`` and four ``core_clk`` cycles
   ============================================  ===================================================

3 Engine ports
==============

Every engine port lies on the engine's spine edge and is registered inside
the engine.

.. table:: Ports of ``lvd_engine``

   =================  ====  =====  =================================================
   Port               Dir   Width  Function
   =================  ====  =====  =================================================
   ``core_clk``       in    1      clock
   ``rst_n``          in    1      synchronous reset, active low, registered again
   ``ld_valid``       in    1      load word valid
   ``ld_ready``       out   1      load word accepted when both are high
   ``ld_last``        in    1      last word of a candidate
   ``ld_data``        in    32     engine descriptor, then K soft words
   ``res_valid``      out   1      result valid
   ``res_ready``      in    1      result accepted when both are high
   ``res_data``       out   96     result, ENGINE field 0
   ``bist_start``     in    1      one-cycle request to run BIST
   ``bist_mode``      in    1      data background: 0 solid, 1 checkerboard
   ``bist_abort``     in    1      ends a pending or running BIST while high; a
                                   ``bist_start`` while it is high is taken and
                                   ended at once with a ``bist_done`` pulse
   ``bist_busy``      out   1      a BIST request is pending or running
   ``bist_done``      out   1      one cycle when a pending or running BIST ends,
                                   aborted or not
   ``bist_fail``      out   12     sticky fail flag of each macro, held to next
                                   start, 0 after reset
   ``res_list_acs``   out   4      LIST_ACS, the number of list ACS units (constant)
   ``scan_en``        in    1      scan shift enable
   ``scan_in``        in    4      scan chain inputs
   ``scan_out``       out   4      scan chain outputs
   =================  ====  =====  =================================================

Loads follow the valid/ready rule. ``ld_ready`` and ``res_valid`` are low
during reset. ``ld_ready`` is also low ahead of a descriptor while no
soft-buffer half is free or a BIST is pending or running. A BIST request
therefore blocks new descriptors only, and a load in progress completes.
``ld_ready`` may also fall for up to three adjacent cycles in each trellis
step, while the decoder's reads take the soft buffer's single port. The
first word after reset or after a word with ``ld_last`` is a descriptor. A
load of K soft words must end with ``ld_last`` on word K; the top never
sends another length.

Fail flag bits: 0 soft buffer, 1 to 8 metric banks 0 to 7, 9 to 11 survivor
macros 0 to 2.

4 Result stream
===============

The format is in *barisal-lvd design specification*, Section 3.2. A result
with ERROR = 0 comes from engine ENGINE.

5 Registers
===========

The APB4 register file has zero wait states (``pready`` high outside reset).
Byte addresses are given. An access to any other address, or a write to a
read-only register, completes with ``pslverr`` high, returns zero and changes
nothing. ``pstrb`` selects the bytes written. ``pprot`` is ignored.

.. table:: Register map

   ======  ==========  ====  ============  =========================================
   Offset  Name        Type  Reset         Fields
   ======  ==========  ====  ============  =========================================
   0x000   ID          RO    0x4C56_012P   bits 31:16 block code 0x4C56;
                                           bits 11:4 VERSION (5.1); bits 3:0 the
                                           engines' LIST_ACS (P); other bits 0
   0x004   CTRL        RW    0x0000_FF00   bit 0 ENABLE: take new candidates;
                                           bits 15:8 ENGINE_MASK: engines that may
                                           receive candidates; other bits read 0
   0x008   STATUS      RO    --            bits 7:0 engine holds a candidate;
                                           bits 15:8 engine in BIST; bit 16 core in
                                           reset
   0x00C   CANDIDATES  RO    0             bits 15:0 first beats accepted, error
                                           cases included; bits 31:16 error
                                           results issued
   0x010   OUTCOMES    RO    0             bits 15:0 results with PASS = 1; bits
                                           31:16 decoded results with PASS = 0
   ======  ==========  ====  ============  =========================================

A counter takes its event within two ``core_clk`` cycles: a first beat at its
transfer on the LLR stream, an error result when the framer issues it, which
can be before its transfer on ``res``, and a decoded result at its transfer
on ``res``. The counters wrap at 65,536 and clear on a core reset. STATUS
bit 16 reads 1 while the core is in reset and until 32 ``core_clk`` cycles
after the synchronized reset ends, each change seen up to three ``pclk``
cycles late, and STATUS bits 15:0, CANDIDATES and OUTCOMES read their
reset values while it reads 1, from the second ``pclk`` cycle in which it
reads 1.

ENABLE = 0 holds ``llr_ready`` low at the next first beat. A candidate whose
first beat has been accepted completes. ENGINE_MASK = 0 with ENABLE = 1
leaves candidates waiting in the top.

ENABLE resets to 0 from release 1.2, in the register and in its core-side
copy, so ``llr_ready`` stays low after reset until software writes CTRL.
The start-up write is CTRL = 0x0000_FF01 for all eight engines, or
ENGINE_MASK and ENABLE = 1 in one write. Release 1.1 reset CTRL to
0x0000_FF01 and took candidates without that write. The core-side copy
takes a written value within four ``pclk`` and four ``core_clk`` cycles.

5.1 Version fields
------------------

The ID register's VERSION field and the IDCODE's version field give the
release of the silicon. Each of their bits is driven by a tie cell of its
own, with the opposite tie cell placed beside it, so that a metal-only change
can set either field to any value. The fields are encoded as the table below
gives.

.. table:: Version fields

   ========  ============  =====  ======================================  ===========
   Field     Register      Width  Encoding                                Release 1.3
   ========  ============  =====  ======================================  ===========
   VERSION   ID 11:4       8      major in bits 11:8, minor in bits 7:4   0x13
                                  (release 1.0 read 0x10, 1.1 read 0x11,
                                  1.2 read 0x12)
   version   IDCODE 31:28  4      releases counted from 1 (release 1.0    4
                                  read 1, 1.1 read 2, 1.2 read 3)
   ========  ============  =====  ======================================  ===========

Release 1.3 therefore reads ID = 0x4C56_0138 with P = 8, and IDCODE =
0x4B1D_0001.

6 Test access port
==================

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 for its state machine, with a 4-bit instruction
register that captures 0001. It has no boundary-scan register.

.. table:: Instructions

   ======  ============  ======  =============================================
   Code    Name          Length  Data register
   ======  ============  ======  =============================================
   0001    IDCODE        32      0x4B1D_0001 in release 1.3 (bits 31:28
                                 version, 5.1; bits 27:12 part 0xB1D0; bits
                                 11:1 manufacturer 0; bit 0 1), selected in
                                 Test-Logic-Reset
   0100    BIST_CTRL     9       bits 7:0 engine mask, bit 8 mode
   0101    BIST_STATUS   98      bit 0 done, bit 1 abort, bits 97:2 fail flags
                                 (engine e's 12 flags at 12e+13:12e+2)
   1111    BYPASS        1       bypass; every other code also selects it
   ======  ============  ======  =============================================

Registers shift least significant bit first. BIST_CTRL captures its last
written value. Update-DR of BIST_CTRL with a nonzero mask starts a run and
clears the status copy (done 0, abort 0, fail flags 0). With a zero mask it
stores the value, starts nothing and keeps the status copy. Update-DR while
a run is pending changes nothing.

``tdo`` is launched on the rising edge of ``tck``: it carries, in each tck
cycle, the bit that IEEE 1149.1 requires in that cycle, but it changes at the
rising edge that begins the cycle. Sample it on the falling edge. The chip's
TAP network retimes it to the falling edge at its pin.

6.2 BIST
--------

BIST runs March C- on all twelve macros of each selected engine at once:
w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0. Data 0 is all zeros
in mode 0 and alternates 0101... by bit and address (bit b of word w is
(b + w) mod 2) in mode 1; data 1 is its complement.

A selected engine takes no new candidate, finishes the candidates it holds,
then runs. The status copy shows done when every selected engine has ended.

6.3 Abort
---------

A core reset during a pending run ends it, and the status copy then shows
done and abort. A start issued while the core is in reset is reported the
same way. A TAP reset aborts the run in the core and clears the status copy.
The status copy never shows an earlier run's result for the current run.
