.. ============================================================================
.. spec.rst: barisal-lvd design specification
.. ============================================================================

==========================================
barisal-lvd list Viterbi decoder
==========================================

1 Design
========

barisal-lvd decodes the LTE PDCCH and PBCH blind-decoding candidates of a
handset modem. The code is the LTE tail-biting convolutional code of
TS 36.212, Section 5.1.3.1: rate 1/3, constraint length 7, generators 133,
171 and 165 octal, 64 states. A candidate carries K bits, 24 <= K <= 80, of
which the last 16 are a CRC-16 masked with the RNTI (on PBCH with the
antenna-port mask). The decoder is the two-pass list decoder of
"Improved List Decoding of Tail-biting Convolutional Codes" (Fedorenko,
Trefilov, Wei), Section III, with a list size of four.

The block is built in ASAP7 for a 1.111 ns ``core_clk`` (0.9 GHz) at the SS
corner. It has two levels.

.. table:: Levels

   ====================  ===============  ============================  ======
   Level                 Module           Instances                     Macros
   ====================  ===============  ============================  ======
   engine, hard block    ``lvd_engine``   ``u_engine_0`` .. ``_7``      12
   top                   ``barisal_lvd``  1                             none
   ====================  ===============  ============================  ======

The top takes LLRs on a valid/ready stream, de-rate-matches each candidate
into saturating accumulators, and loads it into a free engine. An engine
decodes it in two passes and returns one result, which the top merges onto
the result stream. Ports, registers and transfer rules are given in
*barisal-lvd interface specification*. This document gives the function
exactly enough for a bit-exact reference model (``model/lvd_model.c``) and
the engine schedule that the RTL implements.

2 Code and candidate
====================

2.1 Encoder
-----------

Bit ``c_i`` (i = 0 .. K-1) enters the encoder at trellis step i. The state
before step i is the 6-bit number

   S_i = c_{i-1}·32 + c_{i-2}·16 + ... + c_{i-6},  indices mod K

so the state after the last step equals the state before the first
(tail-biting). A step from state s with input b goes to
``s' = b·32 + (s >> 1)``. The 7-bit word ``w = b·64 + s`` gives the three code
bits ``o_n = parity(w AND G_n)`` with G_0 = 133, G_1 = 171 and G_2 = 165
octal. The code bit streams are ``d^(n)_i = o_n`` at step i.

The two predecessors of a state s' are ``a = (s' AND 31)·2`` (x = 0) and
``a + 1`` (x = 1), and the input bit of the step into s' is ``s' >> 5``.
Butterfly j (0 .. 31) reads states 2j and 2j+1 and writes states j and j+32.

2.2 CRC
-------

The first A = K-16 bits are information bits ``a_0 .. a_{A-1}``
(``a_k = c_k``). The parity bits ``p_0 .. p_15`` are the remainder of
``a(D)·D^16`` divided by ``D^16 + D^12 + D^5 + 1``, with ``a_0`` the highest
power and a register that starts at zero (TS 36.212, Section 5.1.1). The
candidate carries ``c_{A+k} = p_k XOR m_k``, where the mask bit ``m_k`` is
bit 15-k of the descriptor's 16-bit mask field (``m_0`` is the mask's most
significant bit, as ``x_rnti,0`` is in TS 36.212, Section 5.3.3.2.3).

2.3 Rate matching
-----------------

Each stream passes the sub-block interleaver of TS 36.212, Section 5.1.4.2.1,
with 32 columns, R = ceil(K/32) rows and N_D = 32R - K dummy bits in front.
The column permutation is

   P = 1 17 9 25 5 21 13 29 3 19 11 27 7 23 15 31
       0 16 8 24 4 20 12 28 2 18 10 26 6 22 14 30

With the dummy bits removed, the circular buffer holds exactly 3K entries:
the interleaved stream 0, then stream 1, then stream 2. Code bit
``d^(n)_i`` sits at buffer position ``n·K + q(i)``, where

- k = N_D + i, row = k div 32, col = k mod 32,
- pc is the index with P[pc] = col,
- q(i) = pc·R + row - #{ j < pc : P[j] < N_D } - (1 if col < N_D else 0).

The transmitted sequence starts at position 0 (k0 = 0 for convolutional
codes), so the e-th transmitted bit, e = 0 .. E-1, is buffer position
``e mod 3K``. E is 72, 144, 288 or 576 for PDCCH aggregation levels 1, 2, 4
and 8, and 1920 or 1728 for PBCH (normal and extended cyclic prefix).

2.4 LLR convention
------------------

An LLR is a 6-bit two's-complement number. A positive value favours a
transmitted 0. The demapper scales a noiseless bit to about 8. At magnitudes
near 1 the shift of Section 5.1 loses the positive soft values.

3 Descriptor and result
=======================

3.1 Candidate descriptor
------------------------

``llr_desc`` is sampled on the first beat of each candidate and ignored on
the others.

.. table:: Descriptor fields

   ========  ======  ===================================================
   Bits      Field   Meaning
   ========  ======  ===================================================
   15:0      MASK    CRC mask (RNTI, or the PBCH antenna-port mask)
   22:16     K       payload length in bits, CRC included, 24 to 80
   25:23     ECODE   0: E = 72, 1: 144, 2: 288, 3: 576, 4: 1920, 5: 1728,
                     6 and 7 reserved
   31:26     TAG     returned in the result
   ========  ======  ===================================================

A candidate is E/8 beats long, and its last beat carries ``llr_last``.

3.2 Result
----------

Every accepted candidate gives exactly one result.

.. table:: Result fields (``res_data``)

   ======  ========  =====================================================
   Bits    Field     Meaning
   ======  ========  =====================================================
   63:0    INFO      a_k in bit k, zero above bit A-1
   69:64   TAG       the descriptor's tag
   70      PASS      1 when the released path's CRC matches its mask
   72:71   RANK      list rank of the released path (0 when PASS is 0)
   82:73   DIST      released path metric minus rank-0 metric (0 when
                     PASS is 0)
   85:83   ENGINE    engine number, written by the top (0 in error results)
   87:86   ERROR     0 decoded, 1 K out of range, 2 reserved ECODE,
                     3 framing
   94:88   K         the descriptor's K field, as received
   95      AMBIG     1 when more than one of the four list paths matches
                     its mask (0 when PASS is 0, and in error results)
   ======  ========  =====================================================

A decoded result with PASS = 0 carries the rank-0 path's information bits.
An error result carries zeros in INFO, PASS, RANK, DIST, ENGINE and AMBIG.

AMBIG is new in release 1.2. Release 1.1 reads 0 in bit 95, so software
written for it is unaffected. A list decoder's false-alarm rate grows with
the list size, and a second matching path marks a result that the DCI
parser should treat as unreliable. The released path is the same with
AMBIG = 1 or 0.

3.3 Descriptor and framing errors
---------------------------------

The first beat's descriptor is checked before any LLR of the candidate is
used. K outside 24 .. 80 gives ERROR = 1. Otherwise a reserved ECODE gives
ERROR = 2. Otherwise ``llr_last`` is checked on every beat. On a beat before
beat E/8 it ends the candidate with ERROR = 3 (early last). A missing
``llr_last`` on beat E/8 gives ERROR = 3 (late last). Each case drops the
candidate and returns exactly one error result with the descriptor's tag.
After ERROR 1, 2 or a late last, the beats up to and including the next
``llr_last`` are discarded, so a late ``llr_last`` never starts a second
candidate with the same tag. The next beat after that ``llr_last`` is a
first beat. If that first beat carries ``llr_last``, it ends the candidate,
and the next beat is a first beat.

4 De-rate-matching
==================

The top keeps 3K accumulators A[0 .. 3K-1], 10-bit two's complement,
cleared at each first beat. Beat b carries LLRs e = 8b .. 8b+7 in lanes
0 .. 7 (lane l in ``llr_data[6l+5:6l]``). LLR e is added into
``A[e mod 3K]`` and the sum saturates to -512 .. 511.

The 240 accumulators are held in eight banks by position mod 8. An
eight-lane rotator aligns each beat to the banks. A beat whose positions
cross 3K-1 is split over two cycles, with ``llr_ready`` low for one.

After the last beat the candidate is sent to an engine as K soft words. Word
j holds ``A[3j]`` in bits 9:0, ``A[3j+1]`` in bits 19:10 and ``A[3j+2]`` in
bits 29:20, with bits 31:30 zero. The engine's first word is the engine
descriptor.

.. table:: Engine descriptor (first load word)

   ========  ======  ===================================================
   Bits      Field   Meaning
   ========  ======  ===================================================
   15:0      MASK    CRC mask
   22:16     K       24 to 80
   25:23     SHIFT   soft-value shift, 0 to 5
   31:26     TAG     returned in the result
   ========  ======  ===================================================

SHIFT is the smallest s in 0 .. 5 with ``3K·2^s >= E`` (5 when none is).
It is the base-2 logarithm of the repetition factor E/3K, rounded up.

5 Engine algorithm
==================

This section is the bit-exact definition that the reference model and the
RTL follow.

5.1 Soft values and branch metrics
----------------------------------

For trellis step i and stream n the soft value is

   y_{i,n} = sat15( A[n·K + q(i)] >>> SHIFT )

where ``>>>`` is an arithmetic right shift (rounding towards minus infinity)
and sat15 limits to -15 .. 15. The branch metric of a branch with code bits
(o_0, o_1, o_2) is

   bm = cost(o_0, y_{i,0}) + cost(o_1, y_{i,1}) + cost(o_2, y_{i,2})

with ``cost(1, y) = max(y, 0)`` and ``cost(0, y) = max(-y, 0)``. A branch
metric lies in 0 .. 45.

5.2 Metric arithmetic
---------------------

Metrics are 10-bit unsigned and added modulo 1024. ``x <m y`` (x is better
than y) holds when bit 9 of ``(x - y) mod 1024`` is 1. Section 7 shows that
every pair compared lies within 405 of each other, so this is the true
order.

5.3 First pass
--------------

The first pass is a single-survivor Viterbi pass over two turns of the
circular trellis. All 64 states start at metric 0. Turn 1 runs steps
0 .. K-1, and turn 2 runs steps 0 .. K-1 again from turn 1's final metrics.

At each step, for each state s' with predecessors a (x = 0) and a+1
(x = 1):

- ``ma = M[a] + bm(a -> s')`` and ``mb = M[a+1] + bm(a+1 -> s')``;
- the decision is x = 1 when ``mb <m ma``, else x = 0 (ties keep x = 0);
- the new metric is the chosen sum;
- the margin is ``min(31, |ma - mb|)``, the difference taken as a signed
  10-bit number.

Decisions and margins of turn 2 are stored (``D1[i][s']`` and
``U1[i][s']``). After the last step of turn 2 the best end state is the
state with the lowest metric, the lowest state number among equals.

5.4 Start state
---------------

A traceback through turn 2 starts at the best end state,
``σ_K = best``. For i = K-1 down to 0:

- ``μ_i = U1[i][σ_{i+1}]``, the margin of the decision into σ_{i+1};
- ``σ_i = (σ_{i+1} AND 31)·2 + D1[i][σ_{i+1}]``.

The decision at step i settles bit ``c_{i-6}``, so the six hard decisions
that end in state σ_p (bits ``c_{p-6} .. c_{p-1}``) carry the margins
``μ_p .. μ_{p+5}``. The reliability of the window that ends at step p is

   r_p = min( μ_p, μ_{p+1}, ..., μ_{p+5} ),  indices mod K

and the start step p* is the p in 0 .. K-1 with the largest r_p, the lowest
p among equals. The start state is ``s_p = σ_{p*}``. The margin is saturated
at 31 (5 bits) because larger values occur only where every window is
already reliable.

5.5 List pass
-------------

The list pass keeps, for every state, a list of up to four ranked entries
(metric, valid). Before step p* the list of s_p is (0, valid) followed by
three invalid entries, and every other state's list is empty. The pass runs
the K steps p*, p*+1, ..., p*+K-1 (mod K).

At each step, for each state s' with predecessors a (x = 0) and a+1
(x = 1), the candidates are the valid entries r of each predecessor's list,
with metric ``L[a+x][r] + bm(a+x -> s')`` and key (x, r). The new list of s'
holds the four best candidates in the order

   metric (by ``<m``), then x, then r

and fewer where fewer candidates are valid. For each rank k the decision
``D2[i][s'][k]`` is the key (x, r) of the candidate at rank k. Because each
predecessor list is already in this order, a merge of two sorted lists of
four gives the result: four parallel compares and two further levels of two
compares, with the key breaking ties so that every sorting network gives the
same list.

5.6 Tracebacks and selection
----------------------------

After step p*+K-1 the list of s_p holds four valid entries (every state has
four paths from s_p after eight steps, and K >= 24). For each rank
k = 0 .. 3 a traceback starts at state s_p with rank k. For i = p*+K-1 down
to p* (mod K):

- (x, r) = ``D2[i][σ][rank]``;
- ``c_i = σ >> 5``;
- σ becomes ``(σ AND 31)·2 + x`` and rank becomes r.

Each path's CRC is then checked as in Section 2.2. The result releases the
lowest rank whose CRC matches, with PASS = 1, RANK = k and
``DIST = (L[s_p][k] - L[s_p][0]) mod 1024``. When no rank matches, the result
has PASS = 0, RANK = 0, DIST = 0 and rank 0's information bits. AMBIG is 1
when the CRCs of two or more of the four ranks match.

6 Engine schedule
=================

6.1 Phases
----------

P, the number of list ACS units (parameter ``LIST_ACS``), is 8 or 4. A
trellis step takes 64/P cycles, in which P states are computed a cycle.

.. table:: Phases of one candidate, P = 8, K = 80

   =====  ==================  =========================================  ======
   Phase  Unit                Work                                       Cycles
   =====  ==================  =========================================  ======
   1      ``eng_acs`` single  first pass, two turns, turn 2 stored       1280
   2      ``eng_startsel``    traceback, window search, start state      K + 10
   3      ``eng_acs`` list    list pass from s_p                         640
   4      ``eng_traceback``,  four tracebacks, CRC, result; overlaps     2K + 20
          ``eng_crc``         the next candidate's phase 1
   =====  ==================  =========================================  ======

A candidate holds the ACS array for 2K·64/P + (K + 10) + K·64/P cycles plus
pipeline fill, about 2,030 at K = 80 and P = 8, which is within the bound
of 3K·64/P + 300 = 2,220 cycles. The bound holds for an engine's steady
interval between results in a sustained stream and, where the top limits
the rate, for the block's interval per candidate times eight. A single
candidate's latency is longer, 2,333 cycles from its last beat at K = 80.

6.2 Issue order and bank mapping
--------------------------------

A cycle of a step issues one slot of P/2 butterflies. At P = 8 the slots are
issued in the order 0 to 7 of the table below in every step of both passes.
At P = 4 slot g of the table is issued as two cycles, its first two
butterflies and then its last two. A state is written to bank ``bank(s)`` at
word ``word(s) + 8·buffer``. The n-th step of a pass (n = 0, 1, ...) reads
buffer ``n mod 2`` and writes the other. In the first pass n counts on across
both turns, and the list pass starts again at n = 0. The parity follows n and
not the trellis step i, because with an odd K the wrap from step K-1 to
step 0 would otherwise read the buffer just written one step earlier.

A bank word holds the metric of rank k in bits 10k+9 .. 10k and its valid
bit in bit 40+k (k = 0 .. 3), with bits 45:44 zero. An invalid entry is
written with metric 0. In the first pass only rank 0 is used.
The ACS unit that computes state j of butterfly slot position b is unit 2b,
and state j+32 is unit 2b+1.

.. table:: Issue order at P = 8 (bank of each state in parentheses)

   ==========  ============  ========================================================  ========================================================
   Slot        Butterflies   States read (bank)                                        States written (bank)
   ==========  ============  ========================================================  ========================================================
   0           0 1 2 4       0(0) 1(1) 2(5) 3(2) 4(7) 5(3) 8(4) 9(6)                   0(0) 32(2) 1(1) 33(3) 2(5) 34(6) 4(7) 36(4)
   1           3 5 8 9       6(3) 7(0) 10(4) 11(1) 16(5) 17(7) 18(2) 19(6)             3(2) 35(7) 5(3) 37(5) 8(4) 40(0) 9(6) 41(1)
   2           6 10 16 17    12(0) 13(1) 20(4) 21(5) 32(2) 33(3) 34(6) 35(7)           6(3) 38(6) 10(4) 42(2) 16(5) 48(0) 17(7) 49(1)
   3           7 11 18 19    14(0) 15(1) 22(2) 23(3) 36(4) 37(5) 38(6) 39(7)           7(0) 39(7) 11(1) 43(3) 18(2) 50(4) 19(6) 51(5)
   4           12 13 20 21   24(4) 25(5) 26(6) 27(7) 40(0) 41(1) 42(2) 43(3)           12(0) 44(6) 13(1) 45(7) 20(4) 52(2) 21(5) 53(3)
   5           14 15 22 23   28(0) 29(1) 30(2) 31(3) 44(6) 45(7) 46(4) 47(5)           14(0) 46(4) 15(1) 47(5) 22(2) 54(6) 23(3) 55(7)
   6           24 25 26 27   48(0) 49(1) 50(4) 51(5) 52(2) 53(3) 54(6) 55(7)           24(4) 56(0) 25(5) 57(1) 26(6) 58(2) 27(7) 59(3)
   7           28 29 30 31   56(0) 57(1) 58(2) 59(3) 60(4) 61(5) 62(6) 63(7)           28(0) 60(4) 29(1) 61(5) 30(2) 62(6) 31(3) 63(7)
   ==========  ============  ========================================================  ========================================================

``word(s)`` is the rank of s among the states of its bank in increasing
order, 0 to 7:

.. table:: States of each bank, in word order

   ====  ==================================
   Bank  States (word 0 to 7)
   ====  ==================================
   0     0 7 12 14 28 40 48 56
   1     1 11 13 15 29 41 49 57
   2     3 18 22 30 32 42 52 58
   3     5 6 23 31 33 43 53 59
   4     8 10 20 24 36 46 50 60
   5     2 16 21 25 37 47 51 61
   6     9 19 26 34 38 44 54 62
   7     4 17 27 35 39 45 55 63
   ====  ==================================

In every slot the eight states read lie in eight different banks, and so do
the eight states written.

6.3 The recursion and the six-cycle rule
----------------------------------------

The loop from a bank read to the write-back that a later step reads has five
stages: bank read and shuffle; branch-metric add and first compare level;
second and third compare levels; select and decision; reverse shuffle and
bank write. A slot issued at edge n is written at edge n+5, and a 1R1W bank
read at the edge of its write returns the old word. A state may therefore be
issued again no earlier than six cycles after the slot that writes it. The
order above meets this with 64/P = 8 cycles a step: a butterfly in slot g
reads states written in slots g+2 or earlier of the previous step. No order
meets it with seven cycles (slots g+1 or earlier), so the loop cannot take
a sixth stage. At P = 4 the margin is ten cycles. An RTL assertion fires on
any read issued less than six cycles after the write it depends on.

The first step of each pass takes its input lists from the initial values of
Sections 5.3 and 5.5, not from the banks, so no state is read from a bank
before the candidate has written it.

6.4 Survivor memory
-------------------

The three 256x128 macros form one array of 256 rows of 384 bits, written a
whole row at a time.

.. table:: Survivor row map

   =========  ==============  ==============================================
   Rows       Holds           Layout
   =========  ==============  ==============================================
   0-159      list decisions  step i in rows 2i (slots 0-3) and 2i+1 (slots
                              4-7); state of slot g, unit u at bits
                              12·(8·(g mod 4) + u) + 11 .. 12·(8·(g mod 4)
                              + u); rank k in bits 3k+2 .. 3k as (x, r)
   160-239    first-pass      step i in row 160+i; state of slot g, unit u
              decisions       at bits 6·(8g + u) + 5 .. 6·(8g + u), as
                              (margin in bits 5:1, x in bit 0)
   =========  ==============  ==============================================

The list region holds one candidate and the first-pass region the next, so
the first pass of candidate n+1 runs while candidate n is traced back. At
P = 4 a slot's two halves fill the same row positions. A first-pass row
write takes the port ahead of a traceback read, which waits a cycle.

6.5 Two slots
-------------

An engine holds at most two candidates, one in each half of the soft buffer
(words 0-127 and 128-255). A half is taken when a load starts and freed when
that candidate's result has been accepted on ``res``. Results leave an
engine in load order.

7 Metric range
==============

Soft values are limited to 15, so a branch metric is at most 3·15 = 45. Every
state is reached from the best state of eight steps earlier by four paths,
so every valid list entry lies within 8·45 = 360 = 24·15 of the best metric
of its step. A compared sum adds one branch metric, so every pair compared
lies within 360 + 45 = 405 < 512, and the modulo-1024 comparison is exact.
Without the shift and saturation of Section 5.1 a strong aggregation-level-8
candidate reaches soft values of 60 and metric spreads of 620, which wrap.
Wider metrics are not possible: four 11-bit metrics and four valid bits
exceed the 46-bit bank word. The same bound keeps DIST exact. An RTL
assertion checks that no two compared valid metrics differ by more than 405.

8 Top level
===========

8.1 Dispatch
------------

Each engine holds up to two candidates, so the top sees sixteen slots. The
top counts the candidates that each engine holds, from the first load word
until the result merge takes the engine's result, which is earlier than the
result's transfer at the top's output. A complete candidate goes to the engine
that holds the fewest, the lowest-numbered among equals, among the engines
that ENGINE_MASK enables and that have no BIST requested or running. Idle
engines are therefore loaded first, at one word a cycle. A load into an
engine that is decoding shares the soft buffer's single port with the three
reads of each trellis step and takes up to 1.6 times as long.

The accumulators are single-buffered. A candidate holds them for its E/8
beats plus its transfer of K + 1 words. At K = 80 and aggregation level 8
that is about 153 cycles against about 254 cycles per candidate that eight
engines consume. Short candidates at level 8 (K = 24: 72 + 25 cycles against
79) and PBCH candidates (240 + 41 cycles) are limited by the top. For them
the bound of 3K·64/P + 300 cycles holds for the block's interval per
candidate times eight (about 790 cycles against 876 at K = 24), as Section
6.1 gives.

8.2 Result merge
----------------

The results of the eight engines merge in a registered tree, a two-to-one
merge per engine column and then a chain along the spine to the east edge.
The last stage is a round-robin arbiter with a ninth input for the top's
error results. The merge writes the engine number into each engine result.
Results of one engine leave in the order in which it was loaded. Across
engines the order is free, and the tag identifies each result.

9 Clocks, resets and crossings
==============================

``core_clk`` (1.111 ns), ``pclk`` (5 ns) and ``tck`` (40 ns) are
asynchronous. Every ``core_clk`` and ``pclk`` flop is a scan flop with a
synchronous reset from a two-flop synchronizer, because the kit has no scan
flop with an asynchronous reset. The TAP's own flops take ``trst_n``
asynchronously and are not scanned, so that test access is never lost.

Settings cross from ``pclk`` to ``core_clk``, and status and counters back,
through a continuous handshake. The sending side loads a shadow register and
flips a toggle whenever the synchronized acknowledge equals its toggle. The
receiving side captures the shadow when the synchronized toggle differs from
its acknowledge, then flips the acknowledge. The shadow is stable whenever it
is captured, and the loop restarts by itself after a reset of either side.
After a core reset the status side loads nothing for 32 ``core_clk`` cycles,
and its open flag, a register that is low from the reset until then, is the
level that crosses to ``pclk`` as STATUS bit 16. It is low for at least 36
``core_clk`` cycles, so even the shortest core reset reaches ``pclk``. After
an APB reset ``pready`` rises five ``pclk`` cycles after the synchronized
reset ends, which is after the first status copy that the reset allows has
arrived at any phase of the two clocks.

The BIST start crosses from ``tck`` as a toggle. The core-side detector
follows the synchronized toggle while the core is in reset or while the
synchronized Test-Logic-Reset level is high, so neither a core reset nor a
TAP reset is taken as a start. The toggle passes one synchronizer stage more
than the Test-Logic-Reset level, so that the level is never seen later than a
toggle change that a TAP reset causes. The core streams its BIST status,
tagged with its copy of the toggle, back to ``tck``. After a core reset that
status reads done with abort. The TAP takes a status only while a run is
pending and only when its tag equals the TAP's own toggle.

The reset behaviour of each domain alone is given in the interface
specification, Section 1.

10 Scan and clock gating
========================

The top has 35 scan chains. Each engine has four chains of 1,392 or 1,393
flops, and each of them is reached from its own top pin through 72 of the
top's ``core_clk`` flops, the ones nearest to the engine's scan input. The
remaining 2,920 ``core_clk`` flops of the top form chains 32 and 33, and its
147 ``pclk`` flops form chain 34. Every ``core_clk`` chain so holds 1,460 to
1,465 flops, and the longest sets the shift time of a pattern at 1,465 cycles
(14.7 us at the 100 MHz shift clock). Before this balance the top's two
``core_clk`` chains held 2,612 flops each, nearly twice an engine chain.

Scan flops are inserted after the floorplan and stitched by location after
the first global placement. No chain crosses a clock domain or ends on a
synchronizer's first stage, and the TAP's ``tck`` flops are on no chain.
In functional mode ``scan_en`` is held at 0.
Clock gates are kit integrated clock gates behind ``lvd_clock_gate``, with
the test enable on ``scan_en``.

11 Memories
===========

Every macro is a kit macro behind a wrapper that also holds its BIST
multiplexers. The kit's fakeram and fakeregfile macros have a typical timing
view only, so figures that rest on them are estimates.

.. table:: Memories of one engine

   ==============  ==================  =====  ===============================
   Memory          Macro               Count  Organization
   ==============  ==================  =====  ===============================
   soft buffer     fakeram7_256x32     1      two halves of 128 words
   metric banks    fakeregfile_32x46   8      1R1W, two buffers of 8 states
   survivors       fakeram_256x128     3      one 256 x 384 array
   ==============  ==================  =====  ===============================

12 Reference model
==================

``model/lvd_model.c`` is the bit-exact model of Sections 2 to 7, with the
top's descriptor and framing checks. It writes the test vectors in
``tests/cases`` and checks on every decode that no compared pair of metrics
differs by more than 405. Its self-test compares the interleaver positions
q(i) with a direct interleaver that writes and removes the dummy bits, and
decodes clean candidates of every K and ECODE. In the committed vectors the
largest spread seen is 240.

In release 1.2 the model also sets AMBIG (Section 3.2), and its generator
writes ambiguous candidates (``eng_ambig`` and ``top_ambig``). Each is built
from two information words a and a + d, where d is a weight-4 word of the
CRC code, so that both carry the same masked CRC. In most of them the code
bits where the two encodings differ are erased, so that both paths lie in
the list with equal metric. The rest give those bits a small lean and the
other bits some noise, so that paths that fail the CRC can rank above the
pair, and the generator keeps only candidates that the model releases at
rank 2 with AMBIG set, at rank 1 with DIST above 0, or with a single match
at rank 2 or 3. AMBIG cannot be set at rank 3, because that rank is
released only when ranks 0 to 2 fail. The weight-4 words are two error
events of the code, so the pair of an erased candidate lies at ranks 0 and
3 or 1 and 2. Each file therefore ends with candidates whose matching pair
lies at each of the six pairs of ranks; for four of them d is the sum of
two weight-4 words one step apart, a single error event, with a second
erased event beside it. The release 1.2 model, vectors and benches are the patches of
``eco/release_1_2``. The release 1.1 model leaves bit 95 at 0.

Clean candidates at aggregation level 1 with K = 70 and 71 (code rates of
0.97 and 0.99) fail often in both the model and the floating-point decoder,
because the first pass then places the start state wrongly. Clean candidates
at level 1 decode up to K = 69, and every K decodes at level 2 and above.

12.1 Loss against floating point
--------------------------------

The fixed-point decoder was compared with a floating-point decoder that runs
the same algorithm on the unquantized channel values, with no shift,
saturation or modular arithmetic and with unsaturated margins. Both decoders
see the same BPSK symbols over an AWGN channel. The model's LLRs are the
symbols scaled to 8 for a noiseless bit, rounded and saturated to 6 bits. Eb
is the energy per payload bit, CRC included. A candidate counts as an error
unless its CRC passes with the sent information bits, so a false pass is an
error. The loss is the model's Eb/N0 less the Eb/N0 at which the
floating-point curve reaches the same block error rate, interpolated on a
logarithmic scale.

The table below gives the block error rates of 4,000 candidates a point, as
``make -f model/model.mk model-loss`` produces them.

.. table:: Block error rate against floating point

   ====  ====  ==========  ==============  ===========  =========
   K     E     Eb/N0 (dB)  BLER, floating  BLER, model  Loss (dB)
   ====  ====  ==========  ==============  ===========  =========
   40    144   0.0         0.2585          0.2497       -0.02
   40    144   1.0         0.0592          0.0542       -0.04
   40    144   2.0         0.0083          0.0065       -0.11
   40    144   3.0         0.0010          0.0005       --
   80    576   0.0         0.3227          0.3498       --
   80    576   0.5         0.1610          0.1832       0.09
   80    576   1.0         0.0643          0.0700       0.05
   80    576   1.5         0.0170          0.0195       0.05
   ====  ====  ==========  ==============  ===========  =========

The model loses about 0.05 to 0.1 dB at K = 80 and aggregation level 8. At
K = 40 and level 2 it decodes slightly better than the floating-point
decoder, because its margins saturate at 31 and equal windows then go to the
lowest step, which suits this rate better than the single largest margin.
Rates below 0.005 rest on fewer than 20 errors and show only the trend.

13 Sizing and floorplan
=======================

13.1 Number of list ACS units
-----------------------------

P was chosen at the first full synthesis of the engine (SS corner, 1.111 ns)
as the value whose cell count lies nearest the estimate of 25,000 cells.

.. table:: Engine size by P

   ===  ===========  =========  ===========================  =====
   P    Logic cells  Registers  Area with macros (um2)       SLVT
   ===  ===========  =========  ===========================  =====
   8    26,102       5,200      8,431                        3.2%
   4    19,909       4,128      7,661                        3.2%
   ===  ===========  =========  ===========================  =====

P = 8 is 4.4% over the estimate and P = 4 is 20% under it, so ``LIST_ACS``
is 8. At P = 8 the steady-state interval at K = 80 is 2,054 cycles against
the bound of 2,220 (at P = 4, 3,973 against 4,140).

13.2 Engine outline
-------------------

Starting utilization is the standard-cell area of the synthesized netlist,
with every flop counted as its scan flop, plus the taps and end caps and the
twelve macros, over the core area. The first full synthesis gave
3,679 um2 of cells, 97 um2 of taps and end caps and 5,382 um2 of macros.
The outline was derived again from the netlist of the frozen RTL, which
gives 3,828 um2 of cells (5,571 flops as scan flops), 97 um2 of taps and end
caps and 5,382 um2 of macros, in all 9,307 um2. That needs a core of
17,560 um2 at 53%. The outline is 133.488 x 131.760 um, which gives 52.9%,
and is fixed from here on. The width is a multiple of 0.432 um so that sites
and M5 tracks line up with the top, and the height a multiple of 2.16 um
(eight rows) so that the macro pins lie on M4 tracks.

The spine edge is south in the engine's own frame, and every signal pin lies
on it, grouped by interface with the clock pin at its middle. The three
survivor macros stand side by side in the north-east with their pins facing
west, each with a pin channel of about 8 um. The eight metric banks form two
columns of four with 2.7 um gaps, their pin edges facing the ACS array
between them, and the soft buffer sits under the west column beside the load
pins. Macros keep R0 or MY. Cells that drive a macro's inputs are held in a
region in front of its pins, because nothing below M6 can cross a macro.

13.3 Top outline
----------------

The top is a 2:1 rectangle of 628.992 x 315.360 um. The upper row holds a
west bay for the input, APB, TAP and synchronizer logic, then engines 0 to 3
in R0. The lower row holds engines 4, 5 and 6, the 45 x 45 um keep-out, then
engine 7, all mirrored (MX) so that their pins face the spine. Channels
between engines are 9.936 um wide, within the 10 um limit. A spine of about
42 um between the rows carries the load bus, the result merge, the BIST and
scan wiring and the ``core_clk`` trunk.

13.4 Top size
-------------

The top was planned at 11,000 cells of its own logic. Its synthesized
netlist has 18,295 cells, and its final netlist of run TS10 has 28,398
cells, taps and fill aside. The plan is therefore corrected to 18,300
synthesized cells and about 28,400 placed cells. The engines are hard
blocks and are not counted here.

Both tables below were made by ``scripts/cell_units.py``, which reads pin
directions from the kit's cell LEF files and the engine's abstract, and
counts each cell under the first component of its instance name. Synthesis
names flops and clock gates after their unit but leaves most logic
unnamed. An unnamed cell is counted with the one unit whose named cells it
feeds, else with the one unit that feeds it, and as shared when neither is
single. The column Unnamed gives how many of a row's cells were placed by
that rule. Buffers include inverters.

The first table was made from the synthesized netlist of run TS10
(``build/barisal_lvd/synth/barisal_lvd.v``), which is the same file as that
of run TS9.

.. table:: Top cells by unit, synthesized netlist of run TS10

   ==============  =====  ===========  =======  ======  ======  =======
   Unit            Flops  Clock gates  Buffers   Logic   Total  Unnamed
   ==============  =====  ===========  =======  ======  ======  =======
   ``u_llr_in``      434            0      330     804   1,568    1,134
   ``u_derate``    2,964            8      638   5,918   9,528    6,556
   ``u_dispatch``    337            0      254     706   1,297      960
   ``u_result``      936            0      496   1,646   3,078    2,142
   ``u_apb``         314            4      291     521   1,130      812
   ``u_reset``         6            0        5       0      11        5
   ``u_tap``         121            0       30     246     397      276
   ``u_bist``        485            2      240     547   1,274      787
   shared              0            0        4       8      12       12
   total           5,597           14    2,288  10,396  18,295   12,684
   ==============  =====  ===========  =======  ======  ======  =======

The second table was made from the final netlist of run TS10, the layout
of commit ``51d2504`` (``build/barisal_lvd/final/barisal_lvd.v``). Through
the layout the units grow by 224 cells, 185 of them in ``u_derate``. The
rows below them are the cells that the layout flow inserts under its own
names: 9,882 buffers, of which repair and hold buffers are nine in ten,
then the taps, end caps, fill and decaps. Scan adds only the enable tree,
because each of the 5,371 ``core_clk`` and ``pclk`` flops is swapped for
its scan flop in place.

.. table:: Top cells by unit, final netlist of run TS10

   =================  =====  ===========  =======  ======  =============  =======  =======
   Unit               Flops  Clock gates  Buffers   Logic  Taps and fill    Total  Unnamed
   =================  =====  ===========  =======  ======  =============  =======  =======
   ``u_llr_in``         434            0      330     804              0    1,568    1,134
   ``u_derate``       2,964            8      708   6,033              0    9,713    6,741
   ``u_dispatch``       337            0      254     706              0    1,297      960
   ``u_result``         936            0      496   1,646              0    3,078    2,142
   ``u_apb``            314            4      295     521              0    1,134      816
   ``u_reset``            6            0        5       0              0       11        5
   ``u_tap``            121            0       30     260              0      411      276
   ``u_bist``           485            2      241     567              0    1,295      793
   shared                 0            0        1       8              0        9        9
   clock trees            0            0      462       0              0      462        0
   scan enable tree       0            0      109       0              0      109        0
   port buffers           0            0      280       0              0      280        0
   repair buffers         0            0    5,977       0              0    5,977        0
   hold buffers           0            0    3,054       0              0    3,054        0
   taps and end caps      0            0        0       0          4,838    4,838        0
   fill and decaps        0            0        0       0        131,316  131,316        0
   total              5,597           14   12,242  10,545        136,154  164,552   12,876
   =================  =====  ===========  =======  ======  =============  =======  =======

Most of the difference from the plan is storage that the RTL holds on
purpose. ``u_derate`` holds the 240 accumulators of 10 bits in flops with
their read multiplexers, 9,500 cells, since the top holds no SRAM. The
units below also hold registers beyond their function, and each is kept for
the reason given.

.. table:: Registers held beyond the function

   ==============  ===========================================  =====  ============================================
   Unit            Registers                                    Flops  Reason
   ==============  ===========================================  =====  ============================================
   ``u_llr_in``    two-entry slices at the port (83 bits), on   398    the port slice meets the 445 ps input budget
                   the decoded beat (98 bits) and on error             and drives ``llr_ready`` from a flop, and
                   results (15 bits)                                   the second entry keeps the stream at full
                                                                       rate behind that registered ready
   ``u_derate``    output queue of four soft words              136    a word is issued only while the queue has
                                                                       room for every word in flight, so the read
                                                                       pipeline never stalls
   ``u_dispatch``  a two-entry load slice in each engine        310    each spine segment is a flop-to-flop path of
                   column                                              one column pitch, and an engine's
                                                                       ``ld_ready`` only enables these flops
   ``u_result``    seven registered two-input merges before     828    the merge tree and the error slices keep
                   the output register, and four two-entry             every spine segment to one column pitch on
                   error slices                                        the way to the east edge
   ``u_bist``      the 96 fail flags four times: at the         389    the port register keeps the path from the
                   engines' ports, per run, in the status              engines flop to flop, the run copy holds
                   shadow and in the TAP's status copy                 each engine's flags when it ends, the shadow
                                                                       is held stable while ``tck`` captures it,
                                                                       and the TAP copy stays readable after the
                                                                       run
   ``u_apb``       the 80-bit status word twice, as shadow and  160    the handshake needs a shadow that is stable
                   as ``pclk`` copy                                    while the far side captures it
   ==============  ===========================================  =====  ============================================

The locked sign-off limits keep their setting of 22,000 cells, which is
twice the old plan. Run TS10 passed its size check with this netlist.

14 ECO provision
================

14.1 Spare cells
----------------

Both levels carry spare cells, so that a late fix can go in by metal alone.
They stand in clusters of forty cells, with a mix chosen for the fixes that
this logic makes likely: gating or inverting an enable, adding a term to a
compare or a next-state equation, a parity or CRC bit, a select, a
re-buffered long net, a delayed or extra register, and a gated clock. The
library has no mux cell, so an AO22 with a spare inverter on its select
serves as a 2:1 mux. The cells are RVT in the sizes that placement allows
(no fractional drive strengths).

.. table:: Spare cluster mix

   ================  =====  =========================================
   Cell              Count  Typical use
   ================  =====  =========================================
   NAND2x1           6      gating, sum-of-products terms
   NOR2x1            6      gating, state decode
   INVx1             4      polarity, mux select
   INVx2             2      polarity on a heavier load
   AOI21x1           3      next-state terms
   OAI21x1           3      next-state terms
   XOR2x1            3      compare, parity and CRC bits
   AO22x1            2      2:1 mux, with an inverter
   BUFx2             2      re-buffering
   BUFx4             2      re-buffering a long net
   SDFHx1            4      extra or delayed register
   SDFHx2            2      register with a heavier load
   ICGx1             1      gated clock for new registers
   ================  =====  =========================================

Every input of a spare cell is on a tie-low cell (TIELOx1), twelve inputs
to each, so that a cluster holds eight tie cells beside its forty spares.
Outputs are left open, and spares and their tie nets are ``dont_touch``, so
that repair and the clock tree builder leave them alone. The spare flops'
clock pins are tied low as well and are not sinks of the clock tree. A
``dont_touch`` flop on the tree stops the tree builder, and a flop on it
would draw clock power with nothing to do. A fix that uses a spare flop
connects its clock pin to the nearest leaf net of the tree by metal.

The count is about 2% of each level's placed standard cells in release 1.0.

.. table:: Spare count

   ======  =============  ====  ========  ======  ==========  ==========
   Level   Placed cells   2%    Clusters  Spares  Tie cells   Share
   ======  =============  ====  ========  ======  ==========  ==========
   Engine  31,968         639   16        640     128         2.0%
   Top     28,398         568   14        560     112         2.0%
   ======  =============  ====  ========  ======  ==========  ==========

The placed cells are those of the sign-off runs S6 (engine) and TS10 (top),
taps and fill aside. Each engine instance carries its own spares, because
they sit inside the hard partition.

14.2 Placement and reach
------------------------

The flow places the clusters after global placement and before the clock
tree, by the registers' places. The first cluster sits at the register
nearest the median of all registers, and each further one at the register
farthest from those already chosen. Rounds then move each cluster to the
middle of the registers nearest to it, under the Manhattan distance, and
the round with the smallest farthest distance is kept. Each cluster is
finally set on its nearest register, which keeps it off the macros, and is
named after the region that holds most of the registers it serves.

.. table:: Spare regions

   ======  ===========  ========================================================
   Level   Region       Registers
   ======  ===========  ========================================================
   Engine  acs          ACS array, metric banks and shuffle, issue, branch
                        metrics, start state (``u_trellis``, ``u_bmu``,
                        ``u_startsel``)
   Engine  traceback    tracebacks, CRC and survivor memory (``u_traceback``,
                        ``u_crc``, ``u_survivor``)
   Engine  control      control, soft buffer and BIST, and the rest
   Top     spine        the band between the engine rows and the channels
   Top     bay          west of the upper row and above the spine
   ======  ===========  ========================================================

The reach is the largest Manhattan distance from a register to the centre
of its nearest cluster. With n clusters spread evenly over an area A, each
serves a square of side a = sqrt(A / n), and no point of the square is
farther than a from its centre.

- Engine: the logic spreads over the core less the macros, 17,588 - 5,382
  = 12,206 um2, so a = sqrt(12,206 / 16) = 27.6 um. The limit is 30 um,
  which leaves about 10% for the registers' uneven spread and for
  legalization.
- Top: the logic lies in the spine, 629 x 42 um, and the bay, 55 x 132 um,
  33,700 um2 in all. Each of 14 clusters then serves 2,400 um2, which along
  the 42 um spine is a length of 57 um, so the farthest point is
  57 / 2 + 42 / 2 = 49.6 um away. The limit is 50 um.

The floorplan check holds each level to the count, mix, ties and reach
above, and the top's revision cells to the next section.

14.3 Revision cells
-------------------

The ID register's VERSION field and the IDCODE's version field come from
one tie cell per bit, behind the ``lvd_tie_cell`` wrapper, in
``top_revision``. Synthesis and the layout keep them ``dont_touch``, and the
layout places the opposite tie cell beside each, named after it with
``_opposite`` and with its output open. A metal-only change sets a bit by
moving its loads from one cell to the other. The interface gives the
fields and their encoding.

14.4 Metal-only change
----------------------

A metal-only change is a stage on a level's routed database. It reads a
short list of changes (spare connections, revision bits), takes the used
spares' inputs off their tie nets, routes the touched nets incrementally and
writes a new final database and GDS, from which the next change starts. It
adds, removes, resizes and moves no cell, so that the base layers stay as
they are.

14.5 Release 1.2
----------------

Release 1.2 (AMBIG in Section 3.2, the CTRL reset value and version fields
of the interface) was made by metal alone on the release 1.1 databases. No
register was added. The registers of result bit 95 are in the release 1.1
netlists, because synthesis keeps a register without reset whose input is
a constant, its value before the first load being unknown. The clock tree,
the scan chains and their lengths in Section 10 therefore stay as they are.
The match signals, select and reset levels were found in the release 1.1
netlists by simulating their gates, and the equivalence of each changed
netlist with the patched RTL is shown by its sign-off run.

In the engine, the CRC checker's register of bit 95 loaded 0 on select and
held its value otherwise. It now loads AMBIG, formed by eight gates of
cluster ``spare_traceback_4`` from the four path matches (m0 to m3) and
select. The table below gives each gate with the Manhattan distance from
the cell to the driver of each input, and to the farthest load of its
output.

.. table:: Engine gates of release 1.2

   ==============  ======  ========================================  ==============================
   Spare           Cell    Function                                  Distances (um)
   ==============  ======  ========================================  ==============================
   ``nor2_0``      NOR2    m0 and m1                                 8.0, 6.3 in; 3.6 out
   ``nand2_0``     NAND2   m0 or m1                                  5.8, 7.2 in; 5.8 out
   ``inv1_0``      INV     not m3                                    13.4 in; 4.4 out
   ``nand2_1``     NAND2   m2 or m3                                  3.2, 4.4 in; 5.3 out
   ``aoi21_0``     AOI21   not ((m0 or m1) and (m2 or m3) or         5.8, 5.3, 3.6 in; 5.0 out
                           (m0 and m1))
   ``oai21_0``     OAI21   AMBIG, adding m2 and m3                   3.0, 4.0, 5.0 in; 0.5 out
   ``nand2_2``     NAND2   not (select and AMBIG)                    21.0, 0.5 in; 1.5 out
   ``oai21_1``     OAI21   select ? AMBIG : held bit, to the         23.0, 22.5, 1.5 in; 23.0 out
                           register's input
   ==============  ======  ========================================  ==============================

The register's old input gate keeps its inputs, with its output open. The
engine's result register copies bit 95 as it copies the other bits, and
the top carries it to ``res_data[95]`` unchanged, so the top needs no gate
for AMBIG.

In the top, the two registers of ENABLE that have a reset, ``ctrl_enable_q``
on ``pclk`` and the core-side copy ``dst_data[0]`` of the crossing, each
take their old input ANDed with their domain's reset level, so that a reset
loads 0 and nothing else changes. The crossing's shadow register has no
reset, in release 1.1 as in 1.2. Each AND is a spare AO22 with its second
pair on the cluster's tie-low net, as the table below gives. Three revision
bits move onto their opposite tie cells: ID VERSION bits 0 and 1 and the
IDCODE version bit 0.

.. table:: Top gates of release 1.2

   =========================  ======  ================================  ==========================
   Spare                      Cell    Function                          Distances (um)
   =========================  ======  ================================  ==========================
   ``spare_bay_0_ao22_0``     AO22    ENABLE input and ``apb_rst_n``    17.2, 9.6 in; 17.8 out
   ``spare_spine_3_ao22_0``   AO22    core copy input and               24.0, 5.8 in; 23.6 out
                                      ``core_rst_n``
   =========================  ======  ================================  ==========================

After the change, the engine's cluster ``spare_traceback_4`` has 32 free
cells of 40, and the top's ``spare_bay_0`` and ``spare_spine_3`` 39 each.
Every kind of spare cell is still free in every cluster, so the reach of
Section 14.2 holds for each kind.

14.6 Release 1.3
----------------

Release 1.3 changes three things at the top, each in the interface
specification: ``pready`` first rises after an APB reset once a status copy
taken after the reset has arrived (Section 1.2), STATUS bit 16 follows the
status crossing's open flag, so that every core reset reaches ``pclk``
(Section 5), and CANDIDATES counts a first beat at its transfer on the LLR
stream (Section 5). The version fields read 0x13 and 4. The change adds a
bit to the APB side's settle count and takes the reset level from another
register, so the top was laid out again from the patched netlist, with the
flow and floorplan of release 1.1, rather than changed by metal alone. The
outline, pins, engine positions, grid and bumps are unchanged, and the
cells, the spare clusters and the scan chains are placed anew. The top's
part of release 1.2 is in the patched RTL, so every spare of the top is
free again. The engine is release 1.2's. The patches stand in
``eco/release_1_3`` and apply after those of release 1.2.
