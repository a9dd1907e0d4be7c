Lanarkite-RA specification
==========================

Lanarkite-RA is the rate allocator and packet builder of one video channel of a two-channel 1080p60 HTJ2K
encoder. It takes quantized wavelet coefficients one 32x32 code-block at a time, codes every block with
the HT cleanup pass at NUM_CODERS neighbouring bit-planes in parallel, keeps the candidate with the most
coded bit-planes that fits the block's share of the byte budget, and sends it, followed at the end of each
precinct by that precinct's packet header, to the codestream assembler. The block runs on ``clk`` at
118 MHz (8.47 ns) in IHP SG13G2 and is built flat as one level, ``lanarkite_ra``. A slow register ring on
``ring_clk`` (25 MHz, asynchronous) sets budgets and weights and reads status. The chip has two instances,
one per channel, and they are identical.

This document is the reference for the RTL, the reference model (``model/``) and the testbench
(``tb/``). What is visible at the ports and registers is restated in ``doc/interface.rst``.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Job
   * - Input buffer
     - ``ra_input_buffer``
     - IB0, IB1 (256x64)
     - Skid buffer on ``coef_*``, writes the free half, frames the block, builds the exponent histogram
   * - Rate predictor
     - ``ra_rate_predictor``
     - MD (256x32)
     - Predicted length L(p) and threshold T(p) for all 16 planes, and the block's share S
   * - Candidate coders
     - ``ra_ht_coder`` (NUM_CODERS)
     - SBk_0, SBk_1 (256x64 each)
     - HT cleanup pass at one plane into MagSgn, MEL and VLC byte streams
   * - Selector
     - ``ra_selector``
     - none
     - One-cycle selection loop, budget register, start plane of the next block, plane assignment
   * - Packet builder
     - ``ra_packet_builder``
     - PS0, PS1 (256x32), HB (512x32)
     - Leaves, tag trees, bit-stuffed headers, output sequencer and ``pkt_*`` skid buffer
   * - Ring node
     - ``ra_ring_node``
     - none
     - Ring protocol on ``ring_clk``, handshakes into the clk domain

NUM_CODERS is a parameter of ``lanarkite_ra`` (2 to 4). The block is coded at up to N planes from
p - floor((N - 1)/2) upwards, so N = 3 codes p - 1, p and p + 1 and N = 2 codes p and p + 1. The block is
built with N = 3. The block rate does not depend on N while the segment halves can hold the output's
backlog, but N sets how long a run of large blocks they can hold. With N = 2 the testbench's burst case
misses the rate, which is an open item (see `Throughput`_).

Code-block input
----------------

Descriptor
~~~~~~~~~~

``coef_desc`` is sampled with the first beat of a block and ignored on the other beats.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``width_m1``
     - block width minus 1 (width W is 1 to 32 samples)
   * - 9:5
     - ``height_m1``
     - block height minus 1 (H is 1 to 32)
   * - 13:10
     - ``class``
     - subband class, 0 to 15, which selects the length model row, weight and Mb
   * - 15:14
     - ``band``
     - band of the block within its precinct, 0 to 2, in packet order (HL, LH, HH, or LL alone)
   * - 18:16
     - ``row``
     - code-block row within the band's part of the precinct, 0 to 7
   * - 21:19
     - ``column``
     - code-block column, 0 to 7
   * - 22
     - ``first_of_tile``
     - first block of a tile
   * - 23
     - ``last_of_precinct``
     - last block of a precinct

A precinct therefore holds at most three bands of 8 by 8 code-blocks, 192 leaves. Upstream sends every
block of a precinct, band after band and each band in raster order, and marks the last one. The leaf
address of a block is ``band*64 + row*8 + column``.

Beats
~~~~~

A block of W by H samples is sent as ``nq = ceil(W/2) * ceil(H/2)`` beats, one 2x2 quad each, in raster
order of quads. With ``qw = ceil(W/2)``, beat k carries quad row ``qr = k / qw`` and quad column
``qc = k % qw``. Each sample is 16-bit sign-magnitude (bit 15 sign, bits 14:0 magnitude).

.. list-table::
   :header-rows: 1

   * - ``coef_data`` bits
     - Lane
     - Sample (row, column)
   * - 15:0
     - 0
     - (2qr, 2qc)
   * - 31:16
     - 1
     - (2qr + 1, 2qc)
   * - 47:32
     - 2
     - (2qr, 2qc + 1)
   * - 63:48
     - 3
     - (2qr + 1, 2qc + 1)

A lane outside the block (row >= H or column >= W) is written as zero by the input buffer, whatever the
beat carries. ``coef_last`` is 1 on beat nq - 1 and only there.

Framing
~~~~~~~

The input counts beats against nq. A framing error is ``coef_last`` on an earlier beat (early), or beat
nq - 1 without ``coef_last`` (late or missing). On a framing error the block is abandoned, the error counter
FRAMING_ERRORS increments and the clk domain restarts (see `Resets and restart`_).

After a restart, and after ``rst_n``, the input accepts no beat until the enable bit (CTRL.enable) is set
by the ring. From then on it accepts beats and discards them up to and including the next beat with
``coef_last``. The beat after that is a block's first beat. If its descriptor has ``first_of_tile`` set,
the block is taken, otherwise that block is discarded through its own ``coef_last`` and the rule repeats.
STATUS.discarding is 1 meanwhile. Beats are discarded this way because the upstream block is not reset with
this one and its framing is unknown.

Input halves and the histogram
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beat k is written at address k of a free half (IB0 or IB1, the lower-numbered free half first). The half
is full at the last beat and free again once the coders have read it. ``coef_ready`` is low when no half is
free (and while disabled or in reset), and is driven from a register through a skid buffer.

While the block arrives, the exponent of each sample inside the block is counted into 16 histogram bins.
The exponent of a magnitude m is its bit length (0 for m = 0, 15 for m >= 16384).

The counting takes two cycles a beat. In the capture stage each bin gets the number of the beat's lanes (0
to 4) that fall in it, and this count is registered with the write stage. In the next cycle the write stage
adds it into the half's bins, or loads it on the block's first beat. The bins are placed below IB1 by the
predictor that reads them, and the capture stage in the input band above it, so the extra stage takes the
bins' 11-bit adders off the paths that cross IB1. A block's bins are thus final one cycle after the input
buffer reports the block complete (``arrive_done``). The predictor starts at the earliest in the cycle of
that report and reads its first bins (15 and 14) in the cycle after, so it always sees the final bins, and
the extra stage costs no cycle of the input loop (see `Throughput`_).

Rate prediction
---------------

Registers used here: the length model MD (16 classes by 16 planes, word ``class*16 + p``), the weights
``weight[class]`` (8 bits, unit 1/16), ``mb[class]`` (number of magnitude bit-planes, 1 to 15, where the
value 0 reads as 15), TILE_BLOCKS, and the next-tile budget NTB.

The predictor reads ``weight[class]``, ``mb[class]`` and TILE_BLOCKS once for each block, in the cycle in
which the block claims its input half. That is two cycles after its first beat is taken, or later if the
beat waits for a free half. A ring write to WEIGHTj, MBj or TILE_BLOCKS therefore applies from the first
block that claims a half after the write, and a block keeps the values it read until it has been
selected. Its window, its fit and its leaf's zbp all use the same mb.

Length model
~~~~~~~~~~~~

After the block has arrived, the predictor reads the words ``MD[class*16 + p]``, one a cycle. Bits 15:0 of a word are
``cost[p]``, the expected cost of one significant sample at plane p in units of 1/256 byte. Bits 31:16 are
not used.

With ``n[p]``, the number of samples of the block with exponent greater than p (the samples significant at
plane p), the predicted length is::

    L[p] = min(4095, (n[p] * cost[p]) >> 8)        for p = 0 .. 15

Share and thresholds
~~~~~~~~~~~~~~~~~~~~

Blocks are counted within a tile, from 0 at a block with ``first_of_tile``. For block i of a tile, the
blocks remaining are ``r = TILE_BLOCKS - i`` if that is at least 1, else 1. Then::

    D = r * weight[class]                                   (24 bits)
    S = 4095                         if D = 0
      = min(4095, floor(16 * B / D)) otherwise              (the block's share, B its start budget)
    T[p] = (L[p] * D) >> 4                                  (32 bits)

B is the budget in force when the block starts. The predictor computes L[p] and T[p] of a block within 24
cycles of its last beat, one plane a cycle, and S once B is known, while the block is coded. The selection loop compares
budgets with T[p] and never multiplies or divides.

Start plane
~~~~~~~~~~~

A block's start plane is ``p* = min { p < mb : B >= T[p] }``, or ``mb - 1`` if no plane qualifies. The
window holds ``W = min(N, mb)`` planes, ``base .. base + W - 1``, with::

    base = max(0, min(p* - floor((N - 1)/2), mb - W))

so no plane at or above mb is ever coded. With N = 3 and mb = 2, for example, the window is planes 0 and 1
whatever p* is.

Candidate coding
----------------

Each coder codes the block at its assigned plane p with the cleanup pass below. The streams are the
project's own and keep the shape of the HT cleanup pass (ITU-T T.814 clause 7): a MagSgn stream, an
adaptive run-length MEL stream and a VLC stream of context-coded significance patterns with an exponent
suffix.

Per quad
~~~~~~~~

Quads are coded in beat order, k = 0 .. nq - 1. For quad k with lanes i = 0 .. 3 (magnitude m_i, sign s_i):

1. ``v_i = m_i >> p`` and ``rho`` has bit i set when v_i is not 0.
2. ``U`` is the largest bit length of the v_i (0 when rho is 0).
3. The context is ``c = 2*a + l``, where a is 1 when the quad above (same qc, previous qr) has rho not 0
   and l is 1 when the quad to the left (previous qc, same qr) has rho not 0. Missing neighbours count
   as 0.
4. If c = 0, the MEL coder codes the event ``rho != 0``. If rho = 0 as well, the quad emits nothing more.
5. Otherwise (rho not 0, or c not 0) the VLC stream gets the codeword ``VLC[c][rho][u_off]`` with
   ``u_off = (U >= 2)``, and then, if u_off is 1, the exponent suffix: U - 2 one bits followed by a zero
   bit.
6. The MagSgn stream gets, for each lane i in order 0 to 3 with v_i not 0, the U low bits of v_i, least
   significant first, followed by s_i.

A quad emits at most 64 MagSgn bits, 21 VLC bits and 6 MEL bits.

VLC tables
~~~~~~~~~~

The codewords are at most 7 bits long and prefix-free within each context. The tables are generated by
``model/gen_vlc_tables.py``, which writes both ``model/vlc_tables.json`` and ``rtl/ra_vlc_table.sv``, and
which is part of this specification. It builds, for each context, a length-limited Huffman code over the
context's symbols with fixed weights, and assigns canonical codewords. A codeword is emitted most
significant bit first. The contents are not the tables of ITU-T T.814, and conformance with them is an open
item.

MEL coder
~~~~~~~~~

The MEL coder keeps a state k (0 to 12) and a run count, both 0 at the start of each block, and uses
``E = [0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5]``.

- Event 0: the run count increments. When it reaches ``2**E[k]``, a 1 bit is emitted, the run count is
  cleared and k increments up to 12.
- Event 1: a 0 bit is emitted, then the E[k] bits of the run count, most significant first. The run count
  is cleared and k decrements down to 0.
- At the end of the block, a non-zero run count emits a single 1 bit.

Byte streams and stuffing
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three streams packs its bits into bytes least significant bit first. After a byte of value
0xFF has been completed, the next byte of that stream carries 7 bits (bits 6:0) and its bit 7 is 0. At the
end of the block a partly filled byte is completed with zero bits. Lm, Le and Lv are the byte counts of
the MagSgn, MEL and VLC streams.

Segment
~~~~~~~

A candidate's segment is the MagSgn bytes, then the MEL bytes, then the VLC bytes in the reverse order of
their emission (HT's VLC grows backward from the end of the segment), then a two-byte trailer
``{p[3:0], scup[11:8]}``, ``scup[7:0]`` with ``scup = Le + Lv``. Its length is ``len = Lm + Le + Lv + 2``.

In the segment buffer a candidate takes one 2 KB half. MagSgn grows up from byte 0, VLC grows down from byte
2047, and MEL is written after MagSgn at the end of the block. A candidate is dropped when
``Lm + Le + Lv > 2048``, so the three parts never overlap in a kept candidate.

A dropped candidate stops writing at once. From the cycle in which the coder's byte counts pass 2048, it
pushes no word of that block into its write queue, and the words already queued for it are discarded at
the queue's output, so it also stops asking for stalls. The counts go on to the end of the block.

The coder keeps the sum of its three counts in a register of its own and compares the next cycle's sum
with 2048 one cycle ahead. The drop flag is therefore a flop output in the first cycle in which the
counts exceed 2048, exactly the cycle given above, and no adder or compare lies between the counts and
the write queue's banks. A candidate of exactly 2048 bytes never raises the flag.

The coder registers len (``length_total``), the parts that the selection record needs (Lm + Le, Lv and
Le) and the drop flag in its last stage. They are valid from the cycle in which ``done`` is 1 and stay
unchanged until the lengths of the coder's next block, so the selection loop reads them straight from the
coder's registers. A quad gives at most 64 MagSgn bits and 21 VLC bits, so even a dropped candidate has
fewer than 2,940 bytes with stuffing, and len always fits in 12 bits.

MEL buffer
~~~~~~~~~~

The MEL bytes of a block wait in a buffer in the coder (``ra_mel_buffer``) until the MagSgn length is
known, and are then written after the last MagSgn byte. The buffer holds 33 bytes, the longest MEL stream
of any block, as four 64-bit words and one byte of a fifth.

Each quad in context 0 codes one MEL event, and a block has at most 256 quads. An event 0 emits a bit only
when it completes a run of ``2**E[k]`` events, while an event 1 emits ``1 + E[k]`` bits and lowers k. A
significant quad in context 0 gives its right and lower neighbours a context other than 0, however, so
nearly every event 1 also takes away the event of another quad, and the stream stays near one bit per
quad. Stuffing can add bytes on top, since after a 0xFF byte the next byte carries 7 bits.

The bound is found by search. ``model/mel_bound.c`` tries every significance pattern of every block shape
(1 to 16 quads each way) by dynamic programming over the quads in raster order. Its state is the
significance of the latest quad in each quad column, k, the run count, and the byte packer's state (bits
in the open byte, whether they are all ones, and whether the byte carries 7 bits). The longest stream is
257 bits and 33 bytes, both from the block of 16 by 16 quads, and no stuffed stream is longer in bytes.
Blocks of 16 by 15 and 15 by 16 quads reach 240 and 225 bits, 30 and 29 bytes. ``model/mel_bound.py``
first checks the search against the model's MEL coder and byte packer, every transition of its tables and
its result for seven small shapes against every pattern of them, and then fails if the bound exceeds the
buffer (``make -C model mel-bound``, about 90 s on 4 threads).

The drain writes whole words from the last MagSgn byte on, which may sit anywhere in its word, so it
writes ``ceil((Lm mod 8 + Le) / 8)`` words, at most 5. It reads the buffer in ``ceil(Le / 8)`` cycles from
the cycle in which ``done`` is 1, at most 5.

Selection
---------

Fit and choice
~~~~~~~~~~~~~~

A candidate fits when it was coded (its coder did not sit out), it was not dropped, ``len <= S`` and
``len <= B``. The selected candidate is the fitting one with the lowest plane. Its length is charged:
the budget becomes ``B - len``. If no candidate fits, the block is not included, nothing is charged and
BLOCKS_EMPTY increments. Otherwise BLOCKS_CODED increments.

The loop
~~~~~~~~

Each coder restarts from its other segment half as soon as its block has been selected, so the selection of
block k and the start of block k + 1 are made at one clock edge, the loop edge. Exactly one edge lies
between the coders' length registers and the registers that hold block k + 1's window base, coder
assignment and budget. We call the cycle before that edge the loop cycle.

Selecting a block and starting the next have conditions of their own. Block k is selected at the end of
the first cycle in which:

1. every coder assigned to block k has its lengths in, that is, its ``done`` is 1 in this cycle or has
   been 1 since block k started,
2. block k's share S has been valid since the cycle before (``share_valid`` 1 in both cycles),
3. the packet builder does not hold the leaf off (see `Leaves`_).

A block starts at the end of a cycle in which:

1. no block is being coded, or the block being coded is selected at the same edge,
2. the prepared values of the block are valid (see `Prepared values`_),
3. at least one coder has a free half in the prepared order.

The selection of block k thus needs only block k's own results and share, and never waits for block
k + 1. When block k + 1 is not ready at block k's selection, because it has not arrived or been predicted
or because no coder has a free half, block k is selected alone and block k + 1 starts later from idle. The
first block after a reset or a restart starts in the same way, since no block is being coded then.

In the loop cycle the selector forms, from the coders' registers and the prepared values:

1. the fit test of each candidate, which compares len with the prepared fit limit,
2. the winner, the fitting candidate with the lowest plane,
3. for each candidate c and each plane p, whether plane p of block k + 1 would qualify if c won, by
   comparing len of c with the prepared limit of p (16 compares per coder),
4. for each candidate, the window base that block k + 1 would get if it won, by a priority encoder over
   its 16 results and the mb clamp,
5. the window base of block k + 1, chosen by the winner from these and from the prepared base, which is
   taken when no candidate fits or block k + 1 has ``first_of_tile``,
6. B', which is NTB for a ``first_of_tile`` block (from the prepare source register), else B - len of the
   winner, else B. Every candidate forms its own B - len beside its fit compare, and the winner picks
   one. The length is subtracted from the low 12 bits of B, and the borrow picks B[31:12] or the
   prepared B[31:12] - 1 as the upper bits.

Step 4 encodes every candidate's base before the winner is known, because the encoders are the slowest
part of the loop and the winner is ready well before them. When block k is selected alone, only steps 1,
2 and 6 matter, and B' is B - len of the winner, or B.

At the loop edge the budget register takes B', the window base register takes the base, and each coder's
assignment, half and offset in the window are taken from the prepared order. The half states change (see
`Halves and plane assignment`_), and the selection record and the counter increments are registered.
STATUS.ntb_taken is set when the starting block takes NTB. Everything else follows from registers:

.. list-table::
   :header-rows: 1

   * - Cycle after the loop cycle
     - Event
   * - 1
     - ``block_start`` to the input buffer. Each coder's plane (base plus offset) is registered. The
       packet builder has the selection record. The predictor starts the share from the budget
       register, which holds B'
   * - 2
     - ``coder_start``, and the broadcast reads the first quad
   * - 3
     - First quad at the coders

Prepared values
~~~~~~~~~~~~~~~

Everything in the loop that does not depend on the lengths is formed ahead of it and registered in the
``prepared_*`` registers of the selector. The plane limits, never flags and base of block k + 1 need B
(or NTB) against all 16 thresholds, which is too deep for one cycle, so they are built in three steps.
Every register of the three steps loads in every cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Formed from
   * - 1
     - Prepare source: NTB when block k + 1 has ``first_of_tile``, else B
     - B, the NTB register, ``first_of_tile`` of block k + 1
   * - 2
     - Per plane p: less-than and equal flags of the source's bits 31:22 and 21:12 against those of
       T[p], a flag for bits 31:12 exactly one above T[p]'s, and bits 11:0 minus T[p]'s with the borrow
     - The source register, T[p] of block k + 1
   * - 3
     - Plane limits, never flags and base (below)
     - The step 2 registers, mb of block k + 1

The other prepared registers are built in one step.

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Formed from
   * - Fit limit
     - min(S, B, 4095)
     - S and B of block k
   * - Plane limit, one per plane p (step 3)
     - min(B - T[p], 4095), and a never flag when B < T[p]
     - B, and T[p] of block k + 1
   * - Base (step 3)
     - Window base of block k + 1 for B, or for NTB when it has ``first_of_tile``
     - B or the NTB register, T[p] and mb of block k + 1
   * - Budget high
     - B[31:12] - 1
     - B
   * - Order
     - Per coder: whether it codes, its half, its offset in the window and the coders given finer planes,
       and the number of planes left out
     - Half states, mb of block k + 1

Candidate c qualifies plane p for block k + 1 when ``B - len >= T[p]``, that is when ``len <= B - T[p]``.
Since len is below 4096, clamping the limit at 4095 loses nothing, and the loop compares 12-bit values and
never a 32-bit one. The clamp applies unless the upper 20 bits of B and T[p] are equal, or B's are one
above with a borrow from the low 12 bits, and in every other case the limit is the low 12-bit difference.

The prepared values are valid in cycle c when both of these hold:

1. ``next_valid`` was 1 in cycles c - 2 and c - 1 and no block started at the edges that began cycles
   c - 1 and c,
2. the source (B, or NTB when block k + 1 has ``first_of_tile``) did not change at the edges that began
   cycles c - 2, c - 1 and c.

Rule 2 compares values, so a selection that charges nothing, or a ring write of the value NTB already
holds, does not delay a start. The share has its own flag:

.. list-table::
   :header-rows: 1

   * - Flag
     - 1 in cycle c when
     - Guards
   * - Share ready (register)
     - ``share_valid`` was 1 in cycle c - 1, and no block started at the edge that began cycle c
     - Fit limit

When ``next_valid`` rises at the edge that begins cycle r, and the source has not changed since cycle
r - 1, the earliest loop cycle of the block is r + 2. When block k's selection charges B at the edge that
begins cycle c, block k + 1 can have its loop cycle in c + 3 at the earliest, 4 cycles after block k's
loop cycle. That is the worst case, as for back-to-back blocks of one quad when each next block is
predicted before its predecessor's selection. A full block is usually predicted last and has its loop
cycle 2 cycles after ``next_valid`` rises. An order prepared a cycle earlier may leave out a half that has
just become free, but never names a half that is not free, since a half stops being free only at a start.

The predictor clears ``next_valid`` and ``share_valid`` at the edge that starts a block. In the next cycle
it starts the division for S from the budget register, and ``share_valid`` rises 2 cycles after the loop
cycle when S saturates at 4095 and 14 cycles after it otherwise. A block of one quad has its lengths 11
cycles after its start's loop cycle, so its selection may wait up to 4 cycles for its share.

NTB is written by the ring at any time. A ``first_of_tile`` block takes B' from the prepare source
register, which holds the NTB of the cycle before the loop cycle:

.. list-table::
   :header-rows: 1

   * - A ring write that changes NTB lands at the edge that
     - Outcome
   * - ends a cycle in which a ``first_of_tile`` block starts
     - The block takes the old value, and STATUS.ntb_taken ends 0 (see `Registers`_)
   * - begins cycle c
     - No ``first_of_tile`` block starts in cycles c, c + 1 and c + 2. From cycle c + 3 the base and B'
       both come from the new value

A block without ``first_of_tile`` ignores NTB, and block k's selection never waits for it.

Loop timing
~~~~~~~~~~~

The loop's registers and logic all belong to ``u_selector``. The floorplan keeps them together at the west
end of the middle coder strip, beside the W/C channel, and keeps each coder's length registers
(``length_total``, ``length_front``, ``length_vlc``, ``length_mel`` and ``dropped`` of
``gen_coder[k].u_coder``) at the west end of its own strip, so that a script finds both groups by name. The
SRAMs block Metal1 to Metal4 across the whole column, so the farthest length register is about 600 um away
in the channel, plus up to 300 um along the strips.

The longest path runs from a far coder's ``length_total`` through a plane compare, the priority encoder and
the winner's choice to the window base register. The budget at the slow corner follows. The cell delays are
estimates from the kit's slow Liberty (sg13g2_stdcell_slow_1p08V_125C), at an input slew of 0.2 ns and a
load of 8 fF for single gates. The wire uses the platform's values per micron with 12% more capacitance.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.47
   * - Setup uncertainty
     - 0.25
   * - Skew between the coder strips and the selector, at most the clock target
     - 0.60
   * - 5% derate on the unshared clock path
     - 0.15
   * - Scan flop clock-to-output and setup
     - 0.77
   * - 5% late derate on the data path
     - 0.30
   * - Left for logic and wire
     - 6.40

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - ns
   * - Wire from the farthest coder, about 900 um
     - two sg13g2_buf_8 stages of 450 um (95 fF), with the wire's RC
     - 0.64
   * - Each length bit to 17 compares and a subtractor
     - sg13g2_buf_8 at 120 fF
     - 0.28
   * - Length against the limit of plane p, 12 bits and the never flag
     - xnor2, four levels of a21oi and o21ai, nor2
     - 1.31
   * - Window candidates with the mb clamp
     - o21ai
     - 0.24
   * - Priority encoder, 16 bits to 4
     - four levels of nand2 and nor2, a21oi, nand4, nor2
     - 1.34
   * - Choice by the winner
     - a22oi, nand3
     - 0.42
   * - Load enable of the base register
     - mux2
     - 0.26
   * - Total
     -
     - 4.49

This leaves 1.9 ns. The path has 17 logic cells (6 in the compare, 1 in the clamp, 7 in the encoder, 2
in the choice and the mux) besides the wire's buffers. Placement adds buffers, and the present selector's
placed paths take about 0.27 ns a cell. At that rate the 17 cells and 0.9 ns of wire take 5.5 ns, which
still leaves 0.9 ns. The winner is ready after 2.9 ns, B' after about 4.3 ns, and the start enable, with
its fan-out to about 150 registers, after about 2.4 ns, so none of them is longer. The budget register
reaches the loop only through prepared registers, which removes the present worst path (budget register
to ``u_selector.winner``, -0.405 ns in run G8). The prepared limits and the compares of every coder cost
about 3,500 cells: synthesis gives 71,028 cells (1.159 mm2) against 67,550 (1.134 mm2) for the three-cycle
loop, which raises the floorplan's utilization by about 0.6 points.

Block k + 1's first quad now comes 3 cycles after block k's ``done`` at the earliest, and so closer to
block k's MEL drain, which reads the MEL buffer for at most 5 cycles from ``done``. Block k + 1's first
MagSgn bytes reach the coder's front mux 6 cycles after its first quad, 9 cycles after ``done``, so 4
cycles remain. The coder's assertion on MagSgn bytes during the MEL drain checks this.

Halves and plane assignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coder has two segment halves (SBk_0, SBk_1). A half is free, coding, draining or held. At the loop edge
the winner's half becomes held and every other half that was coding becomes draining. A draining half
becomes free once its write queue has drained, 4 to 9 cycles after ``done``, and a held half becomes free
once the last word of its segment has left on ``pkt_*``.

K is the number of coders with a free half in the prepared order. A block starts when K is at least 1. The
coded planes are the min(K, W) coarsest planes of the window, so when coders are short the finest planes
are left out and never the coarsest. Planes go finest first to the coders in order of most free halves,
then lowest coder index. Each coder takes its lower-numbered free half. A coder left without a plane sits
out the block, and its candidate counts as not coded. At each start SITOUTS adds ``W - min(K, W)``, the
planes of the window left out for want of a free half. Planes at or above mb are not in the window and are
never counted.

With N = 3 and a full window, K = 2 codes p* and p* + 1, and K = 1 codes p* + 1, so SITOUTS adds 1 and 2.
With N = 3 and mb = 2 the window is planes 0 and 1, and K = 1 codes plane 1 and adds 1.

We start with one coder rather than wait for a second, because a coder whose other half holds a segment
may wait for the output for hundreds of cycles. Draining halves are not waited for either, so a coder that
has just lost and holds a segment in its other half sits out the next block. With K = 1 the block is coded
at the window's coarsest plane alone, which is the plane most likely to fit. When no coder has a free half
the block waits, and the coders stop until a half becomes free.

Stalls
~~~~~~

The coders consume one quad per cycle from the input half together. They stall together for a cycle when
any write queue is nearly full. The output and the write queues continue during every stall.

A coder writes one 64-bit word a cycle into its half, but a quad can give up to 85 bits, about 11 bytes
with stuffing, so a dense stretch of a block outruns the write port. Each write queue has two banks of 5
words and asks for a stall once 4 words wait, and the broadcast stops 2 cycles after the request. The
first word of a quad that passes after a stall reaches the queue about 9 cycles later, however, so the 4
waiting words run out first and the port idles in every stall. On dense content the port then writes
about 0.8 words a cycle.

We simulated one coder with the broadcast's hold on blocks whose first quads carry all four lanes at
0x7FFF. With 180 such quads the candidate is kept at 2,014 bytes and the coders stall 139 cycles. With 50
(568 bytes) they stall 36. A dropped candidate stops writing when its count passes 2048, so it stalls
the coders no longer than the worst kept one: with all 256 quads dense (2,855 bytes) the stall is 139
cycles, against 187 while a dropped candidate went on writing. A block can therefore take up to 139
cycles more than its quads. A stall threshold above the 9-cycle latency, with a queue deep enough for
it, would bring this near the port's own limit (about 70 cycles for the kept 2 KB case), but it costs
about 800 flops a coder and is not built. In revisions A and B dense content therefore stays an open
item. Revision C drops the candidates that fall behind instead, as below.

Early drop in revision C
^^^^^^^^^^^^^^^^^^^^^^^^

Revisions A and B drop a candidate only when it passes 2048 bytes, and stall as described above. Revision
C (``lanarkite_ra_c``) also drops a candidate as soon as its write port falls behind, before its queue asks
for a stall, so that only the coarsest coded candidate can stall the coders, but for the single cycles
described below. The rule is the same for N = 2, 3 and 4, and the rest of this document holds for all
three revisions.

The coded planes are always the coarsest ones of the window (see `Halves and plane assignment`_), so the
coarsest coded candidate is the one at the window's top plane, ``base + W - 1``, whatever K is. That
candidate is never dropped early, and with one coded candidate (K = 1 or W = 1) nothing is. Every other
coded candidate is judged on its own backlog. A finer plane gives at least the MagSgn bits of a coarser one
in every quad, so the finest candidate normally falls behind first and the next one later, but the rule
does not force that order. Since the coarsest coded candidate stays, a block is sent empty only when that
candidate does not fit.

The backlog is counted per quad in stuffed bytes. For a candidate at plane p, quad k (k = 0 .. nq - 1)
counts as having completed

- the MagSgn bytes that lie wholly within the first ``64 * floor(m_k / 64)`` bits of the unstuffed MagSgn
  stream, where m_k is the number of MagSgn bits of quads 0 to k, because the packer hands the stream to
  the stuffer in whole 64-bit words,
- the VLC bytes and the MEL bytes that are complete once the bits of quads 0 to k are in. The MEL bit of
  an unfinished run at the end of the block counts with the last quad.

With a_k the sum of the three counts and a_(-1) = 0, the port is credited with 8 bytes a quad::

    b_(-1) = 0
    b_k    = max(0, b_(k-1) + a_k - a_(k-1) - 8)        for k = 0 .. nq - 1
    b_end  = b_(nq-1) + (Lm + Le + Lv) - a_(nq-1)

The candidate falls behind when b_k > 16 for some k, or when b_end > 16. The backlog depends on the
block's samples and p alone, so a model predicts the drops, and with them the selection, without
simulating cycles. A coded candidate is dropped when Lm + Le + Lv > 2048, or when it is not at the
window's top plane and falls behind. Which planes are coded is decided as before.

The coder compares at the counter stage, beside ``over_length``, in the cycle in which quad k's MagSgn bytes
are counted. A quad's VLC and MEL bytes are counted one cycle before its MagSgn bytes, which pass the
stuffer's second stage, so the running sum of the counter stage holds quad k's MagSgn bytes together with
quad k + 1's VLC and MEL bytes when no stall falls between the two quads, and without them when one does.
A backlog taken from that sum would depend on where the stalls fell. The coder's ``backlog`` register
therefore adds a quad's VLC and MEL bytes, and takes its 8 bytes, in the cycle before the quad's MagSgn
bytes arrive, and what it compares covers quads 0 to k of all three streams. Cycles without a quad add and
take nothing, and the partial bytes after the last quad come without a credit, which gives b_end.

The drop flag of the half being coded rises at the edge that ends the first cycle in which the backlog
exceeds 16, the edge at which ``over_length`` would rise on the same counts. From the next cycle the drop
acts as one at 2048 bytes does. The queue takes no further word of the half and discards at its output
the words it holds, those pushed in the cycle of the crossing included. The counts run on to the end of
the block.

The limit of 16 bytes comes from the queue. It asks for a stall once 4 words wait, and a kept candidate
must not reach that after its lengths, when it can no longer be dropped. Its queue can then still get the
VLC tail word and a partly filled front word. The MEL drain adds up to 5 words, but at one a cycle, the
port's own rate, and its bytes are already in the backlog. Two of the four words are therefore held in
reserve, and a candidate may have two words (16 bytes) waiting.

The backlog does not bound the queue's level exactly. The level also counts the VLC word being written and
a front word in the cycle before the port can take it, and the port idles while bytes wait in the
aligners' partly filled words, while the credit of 8 bytes a quad counts all of these as written. A kept
candidate below the window's top plane can therefore still ask for a stall. In the single-coder simulation
of the design review of revision C (doc/design_review.rst, row E1) of 2,000 random blocks this happened in
3 blocks, for one cycle each (for example plane 1 with quads 65 to 101 at magnitudes 0x0400 to 0x1FFF,
whose backlog peaks at exactly 16). A limit of 12 bytes removed them in that sample but dropped 135
candidates of 300 where 16 drops 105, and no limit is proven. This is open in revision C.

A block's last bytes are counted in the cycle before its ``lengths_ready``, and the backlog cannot grow
after that. The drop of a half, the write queue's ``drop`` input (``drop_now`` in the coder), therefore
rises at the latest at the edge at which that half's ``lengths_ready`` rises, and ``dropped``, loaded in
the ``lengths_ready`` cycle, includes it. A half is never dropped once its lengths are in, and so never
once it is held. The testbench asserts this for every half of every coder, from each start into the half
to the next. The register ``drop_flag`` follows a drop at 2048 bytes one edge later, as in revisions A and
B, so the assertion is made on ``drop``.

In revision C a write queue asks for a stall only while some half that it holds words of, or can still
get words for, is kept. Such a half is one whose coding has not ended or whose words are not all written
(``drained`` low). The coder finds in each cycle whether every such half is dropped from the next cycle
(``all_dropped``), and that finding passes the register ``all_dropped_held`` on its way to the queue, since
its cone spans the coder's counter stage and its queue. A drop thus withdraws the request one edge after
the edge at which it takes effect, and the dropped half's words that wait to be discarded then hold
nothing. This applies to drops at 2048 bytes as well. Only a start can end the all-dropped state, in the
cycle after the start, so a start clears ``all_dropped_held`` at once, and the request returns at the edge
at which it would without the register. The queue therefore asks for a stall in every cycle in which the
rule without the register would, and in one more cycle after each withdrawal: where a candidate below the
top plane reaches the queue's threshold in the cycle in which its drop is decided, it stalls the coders
for that one cycle. In revisions A and B the request counts the dropped words until they have been
discarded, one a cycle, and each drop costs 1 to 3 stall cycles.

``dropped`` is 1 for a candidate dropped for either reason, and the lengths are its full lengths in both
cases. Nothing else tells the two apart, and Lm + Le + Lv gives the reason. The rule adds this state to
each coder, and the selector forms ``coder_coarsest`` from the block's offsets and mb without a register:

.. list-table::
   :header-rows: 1

   * - Register of ``gen_coder[k].u_coder``
     - Bits
     - Clock
     - Contents
   * - ``backlog``
     - 7, signed
     - the coder's own gate
     - the backlog with the next quad's VLC and MEL bytes and its 8 bytes already taken (down to -8), cleared
       at every start, reset and restart, held at 17 once past the limit
   * - ``block_coarsest``
     - 1
     - the coder's own gate
     - the coder holds the window's top plane, loaded at the coder's own block start (``coder_start``
       while the coder is assigned). A coder that sits out keeps it, together with ``block_half``, so the
       half that it holds is never judged again
   * - ``all_dropped_held``
     - 1
     - the coder's own gate
     - every half that the queue holds words of or can still get words for was dropped from this cycle,
       as found in the cycle before; cleared at every start, reset and restart

With this limit a candidate other than the coarsest coded one is dropped before it stalls the coders,
but for the one cycle above, and a block stalls on its coarsest coded candidate alone. The bound of
doc/integration.rst ("Block rate and content") then applies at that plane, and a block stalls for
about::

    (bytes of the dense stretches of its coarsest coded candidate) / 6.4 - (quads in them)

cycles. A quad of 11 bytes costs about 0.72 cycles, and the rate holds while the stall cycles average
under 3 a block less the header share, which is about 4 such quads a block at the coarsest coded plane
(about 2 with 192-block precincts). With three coders and a full window that plane is p* + 1. Content
whose coarsest coded candidate stays within 8 bytes a quad over every stretch does not stall.

The residual miss is content that is dense at every plane of the window. Take 50 quads with all four lanes
at 0x7FFF in every fourth block. At planes 0, 1 and 2 they give 11.3, 10.7 and 10.0 bytes a quad (566,
535 and 501 bytes). Revisions A and B stall 36 cycles on plane 0 in each such block, 279 cycles a block.
Revision C drops planes 0 and 1 within the first few quads and stalls on plane 2 for about
501 / 6.4 - 50 = 28 cycles, an estimate of 276 cycles a block. This is open in revision C.

An early drop of a candidate that revision A would have sent costs the block the planes between it and
the finest kept candidate. Content like the testbench's stall run, whose finest candidate passes 2 KB in
any case, loses no plane. A block whose dense stretch is at its finest candidate alone loses one plane,
and the all-lanes blocks above lose two (0.5 planes a block). The same holds for every block on which
revision A stalls for a finer candidate and then sends it, for example a candidate of exactly 2048 bytes
below the window's top plane, which revision C sends at a coarser plane.

Revision C also drops some candidates on which revision A never stalls, since A's queue absorbs up to
3 words where the rule allows 2. Below the window's top plane a candidate is lost when

- a stretch of it runs more than 16 bytes over 8 bytes a quad, for example 24 quads with all lanes at
  0x07FF at plane 0 (212 bytes, a backlog of 17 at quad 23, A's level at most 3), or
- its last quads leave more than 16 bytes after the last credit, for example 252 zero quads and then 4
  quads with all lanes at 0x3FFF at plane 0 (47 bytes, b_end = 18, A's level at most 2). The bytes that
  follow the last quad get no credit, although the port writes a word a cycle until ``lengths_ready``.

Such a block is sent at a coarser plane than in revision A. The testbench's runs whose content does not
stall revision A have no early drop and give A's output exactly, but this does not hold for every such
content. In the design review's single-coder simulation (rows E2 and E3) of 249 mixed synthetic blocks on
which A did not stall, 40 were dropped in mid-block and 18 at the end (16 of 60 blocks whose last 12 quads
are dense, none of 300 blocks of evenly random content). Crediting the cycles up to ``lengths_ready``
would remove most of the second kind. Both are open in revision C.

Packet building
---------------

Leaves
~~~~~~

At its selection cycle every block writes a leaf into its precinct's state memory at its leaf address.
Precincts alternate between PS0 and PS1, starting with PS0 after a reset or restart. The leaf word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``len``, segment length in bytes (0 when not included)
   * - 15:12
     - ``zbp = mb - 1 - p`` of the selected plane (0 when not included)
   * - 16
     - ``included``

The band count and each band's grid (largest row and column plus one) are kept per precinct. At the
selection of a block with ``last_of_precinct`` the precinct closes and its state memory is busy until its
header has been encoded. A selection cycle whose block would write a leaf into a busy memory waits.

Header
~~~~~~

When a precinct closes, its header is encoded into HB. It is a JPEG 2000 packet header (ITU-T T.800 Annex B,
clause B.10) for one quality layer and one coding pass per included block:

1. A 1 bit if any block of the precinct is included, else a 0 bit, and then only padding.
2. For each band in order, for each leaf of the band's grid in raster order:

   a. The inclusion tag tree (leaf value 0 when included, 1 when not) coded with threshold 1.
   b. If included: the zero bit-plane tag tree (leaf value zbp) coded until the leaf's value is known.
   c. If included: the pass count, a single 0 bit for one pass.
   d. If included: with ``nb`` the bit length of len, ``max(0, nb - 3)`` one bits and a zero bit (Lblock
      starts at 3 for every block and every packet), then len in ``max(3, nb)`` bits, most significant
      first.

3. Zero bits up to the next byte boundary, and a 0x00 byte if the last byte is 0xFF.

Header bits are packed most significant bit first. After a 0xFF byte the next byte carries 7 bits and its
bit 7 is 0. The tag trees are built over each band's grid separately (levels of ceil(n/2) until 1 by 1, a
parent holding the minimum of its children) and coded as in clause B.10.2: walking from the root to the
leaf, a node's lower bound starts at its parent's, and while the bound is below the threshold it emits a 1
and stops if the bound has reached the node's value (once per node), else it emits a 0 and raises the bound.

Output order
~~~~~~~~~~~~

``pkt_*`` carries 32-bit words, first byte in bits 31:24. Each segment and each header is a frame that ends
with ``pkt_last``. On the last word ``pkt_bytes`` gives the valid bytes modulo 4 (0 for 4), unused bytes are
0, and on other words it is 0. ``pkt_header`` is 1 on every word of a header frame. The segments of a
precinct leave in block order, then its header, and nothing of the next precinct leaves before that header.
``pkt_restart`` is 1 on the first word sent after a reset of the clk domain or a restart.

The assembler writes each header ahead of its precinct's bodies, and on ``pkt_restart`` it discards every
segment received since the last complete header.

Register ring
-------------

Ring packets
~~~~~~~~~~~~

The ring carries 16-bit words. A packet is three words on consecutive cycles of ``ring_clk`` with
``ring_in_valid`` high: a header, data bits 31:16 and data bits 15:0.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:10
     - ``hop``, hops still to go
   * - 9:8
     - ``op``: 0 read request, 1 write request, 2 reply, 3 error reply
   * - 7
     - ``seq``, copied into the reply
   * - 6:0
     - register address

A request with hop not 0 is forwarded with hop decremented. A request with hop 0 is for this node: it is
taken off the ring and answered by a reply (op 2, or op 3 for an error) with hop 0, the request's seq and
address, and the register's value after the access as data. Replies are forwarded unchanged. Forwarded
packets leave two ``ring_clk`` cycles after they arrive. The ring carries one transaction at a time. A
request for this node that arrives while its previous access is still open is dropped, and RING_DROPS
increments. A reply waits while a forwarded packet is passing.

Registers
~~~~~~~~~

All registers are 32 bits and, but for RING_DROPS, live in the clk domain and are reset by ``rst_n`` only. An address not in the table
gets an error reply and changes nothing.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - 0x4C52_0n01
     - n = NUM_CODERS
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``. Cleared by a restart. Clearing it from the ring only holds ``coef_ready`` at 0.
       Framing and blocks in flight are kept, and setting it again resumes the input
   * - 0x02
     - STATUS
     - R
     - 0
     - bit 0 ``enable``, bit 1 ``ntb_taken``, bit 2 ``discarding``, bit 3 ``ps0_busy``, bit 4 ``ps1_busy``
   * - 0x03
     - NTB
     - RW
     - 0
     - next-tile budget in bytes. A write clears ``ntb_taken``
   * - 0x04
     - BUDGET
     - R
     - 0
     - live budget B in bytes
   * - 0x05
     - TILE_BLOCKS
     - RW
     - 0
     - code-blocks per tile, bits 15:0
   * - 0x06
     - BLOCKS_CODED
     - R
     - 0
     - blocks sent with a segment
   * - 0x07
     - BLOCKS_EMPTY
     - R
     - 0
     - blocks with no fitting candidate
   * - 0x08
     - FRAMING_ERRORS
     - R
     - 0
     - framing errors
   * - 0x09
     - SITOUTS
     - R
     - 0
     - window planes left out for want of a free half
   * - 0x0A
     - MD_ADDR
     - RW
     - 0
     - bits 7:0, the length model word that MD_DATA reaches
   * - 0x0B
     - MD_DATA
     - RW
     - n/a
     - a write stores MD[MD_ADDR], a read returns it, and both then increment MD_ADDR. The reply carries
       the word written or read
   * - 0x0C
     - RING_DROPS
     - R
     - 0
     - ring requests dropped (kept in the ring_clk domain, reset by ``ring_rst_n``)
   * - 0x10 to 0x13
     - WEIGHT0 to WEIGHT3
     - RW
     - 0x1010_1010
     - weight of class 4j + b in bits 8b + 7 : 8b of WEIGHTj
   * - 0x14, 0x15
     - MB0, MB1
     - RW
     - 0xFFFF_FFFF
     - mb of class 8j + b in bits 4b + 3 : 4b of MBj

Bits outside a register's fields read as 0 and ignore writes. Counters wrap. A write to a read-only
register gets an error reply. An MD access waits for the predictor's reads of MD to finish, so its reply
may come later, and its order against the predictor's reads is free in that the predictor always sees
either the old or the new word.

When a ring write to NTB and the loading of NTB by the selection loop fall on one clk cycle, the loop takes
the old value and ``ntb_taken`` ends cleared.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Drives
   * - clk
     - ``clk``
     - 8.47 ns
     - 40 ns
     - everything but the ring node
   * - ring_clk
     - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node, asynchronous to clk

The domains meet in two four-phase request/acknowledge handshakes with held data, one each way, each built
from ``ra_sync`` two-flop synchronizers: a request (write, address, data, seq) from the ring node to the
clk domain, and a reply (data, error, seq) back. The held data is stable from before its request rises until
after the acknowledge is seen, so the data paths are bounded by set_max_delay and not synchronized.

Resets and restart
------------------

``rst_n`` (clk domain) and ``ring_rst_n`` (ring_clk domain) are active low and asynchronous at the pins.
Each passes through ``ra_reset_sync``, which synchronizes both its edges, so the whole domain is reset
synchronously and its outputs change only on clock edges. test_mode bypasses the synchronizer. A reset
must be held for at least 4 cycles of its clock with the clock running. Each reset is also synchronized
into the other domain to clear that domain's side of the handshakes.

.. list-table::
   :header-rows: 1

   * - Event
     - clk domain
     - ring_clk domain
   * - ``rst_n`` alone
     - Everything reset: registers to their reset values, blocks in flight dropped, ``coef_ready`` and
       ``pkt_valid`` low. After release, ``coef_ready`` stays low until CTRL.enable is set, then the input
       discards through the next beat with ``coef_last`` and then to the first block of a tile
     - An open access to a clk register completes with an error reply, or with its normal reply if the clk
       domain had already done it (doc/interface.rst, "Register ring")
   * - ``ring_rst_n`` alone
     - Coding and registers untouched. An access already handed over completes and its reply is dropped
     - Ring node reset, ``ring_out_valid`` low, forwarded packets lost
   * - Framing error (restart)
     - As ``rst_n`` for the datapath (input, predictor, coders, selector, packet builder) except that
       registers and counters keep their values and CTRL.enable is cleared. Up to four words of the old
       stream are still taken after the edge that takes the beat with the framing error
     - nothing

No port accepts a transfer while the logic behind it is in reset. The first word after a reset or restart
carries ``pkt_restart``.

The restart takes effect at the third clk edge after the one that takes the beat with the framing error,
and nothing is selected or started at that edge. A block selected at an earlier edge has been counted in
BLOCKS_CODED or BLOCKS_EMPTY, and a start at an earlier edge in SITOUTS, even though the restart then
drops the block.
The budget register is a register in this sense and keeps its value, including a charge or an NTB taken
at an earlier edge. The first block after the restart has ``first_of_tile``, so it replaces B with NTB.

Throughput
----------

Two loops set the block rate, and both stay under the limit of 272 cycles.

The coding loop runs from one loop edge to the next. The first quad reaches the coders 3 cycles after the
loop cycle, the 256 quads take 256 cycles, and the coders have their lengths 8 cycles after the last quad.
A full block therefore takes 266 cycles, and more only when the coders stall (see `Stalls`_) or a start
waits for a free half.

The input loop comes from the two input halves. Once the broadcast has read the last quad of a half, the
next block but one arrives in it, complete 259 cycles later (256 beats and the port's pipeline). The
predictor needs up to 24 cycles more (20 for a full block), and the prepared values two cycles, which
gives the loop cycle. The broadcast reads the half's first quad 2 cycles after the loop cycle and its last
quad 255 cycles after that. Two full blocks thus take at least 259 + 20 + 2 + 2 + 255 = 538 cycles when
upstream sends without gaps, 269 cycles a block, and at most 271 with the predictor's whole allowance.
Since the coding loop is shorter, block k is usually selected alone and block k + 1 starts from idle a few
cycles later, as soon as it is predicted. At 118 MHz, 272 cycles a block is 1024 samples in 2.305 us,
444 Msamples/s against the 373 Msamples/s of 1080p60 4:4:4 (3 * 1920 * 1080 * 60).

The input loop is the slower one and has no slack, so every cycle that a start waits or the coders stall
is lost from the block rate. The limit holds while these losses average under 3 cycles a block. They
come from three places: stalls on dense blocks, starts that find no free half because the output is
behind, and headers that hold the output. Stalls depend on how dense a block's candidates are, not on
the length of the segment sent, so content with many dense blocks misses the rate even when the coded
blocks average under 1 KB (36 cycles of stall for a 568-byte candidate, above). This is open in
revisions A and B. Revision C stalls on its coarsest coded candidate alone, and its content condition is
given in `Early drop in revision C`_.

Output backlog
~~~~~~~~~~~~~~

The output sends 4 bytes a cycle. Let block j be selected at the end of cycle s_j. Its segment leaves from
cycle ``a_j = max(s_j + 10, e_(j-1) + 2)`` for ``ceil(len_j / 4)`` cycles, to cycle e_j, where e_(j-1) is
the end of the frame before it, a segment or a header. The winner's half is held from s_j to e_j. Block
j + 1 starts at block j's loop edge when some half is free in the loop cycle. When at s_j the held
segments, block j's included, number at most 2N - 1, a half other than theirs is free or draining, and
the start waits at most for a drain (10 cycles). Otherwise it waits for the output.

Blocks that average under 1 KB leave faster than they are coded (256 cycles for 1 KB), but a 2 KB segment
takes 512 cycles, and a run of them fills the halves. Working the rule through for runs of r blocks of
2 KB, with 12 blocks of 0.3 KB after each run and starts every 268.5 cycles, gives these block rates.
The input loop now gives starts every 269 cycles at best, so entries below 269 become 269. The others
were not worked again.

.. list-table::
   :header-rows: 1

   * - Run of 2 KB blocks
     - N = 2
     - N = 3
     - N = 4
   * - 2
     - 268.9
     - 268.5
     - 268.5
   * - 3
     - 282.1
     - 269.0
     - 268.5
   * - 4
     - 296.6
     - 268.8
     - 268.5
   * - 6
     - 320.8
     - 290.9
     - 268.8
   * - 8
     - 340.2
     - 313.3
     - 286.4

The halves thus absorb runs of up to 2, 4 and 6 blocks of 2 KB for N = 2, 3 and 4. This is the
specification's limit on bursts. A longer run slows the blocks after it until the backlog has gone,
whatever the mean length. A coder that sits out moves its block to coarser planes and shortens its
segment, so the figures above are upper bounds. With N = 2 the testbench's burst case (runs of four)
misses the rate, so the requirement that throughput does not change with the coder count holds for
N = 3 and 4 only. This stays open. The built design has N = 3.

Headers
~~~~~~~

A precinct's header leaves after the precinct's last segment, once it has been encoded, and the next
precinct's segments wait for it. The header encoder reads each leaf twice, once for the tag tree minima
(one cycle) and once to code it (4 cycles, or up to 7 when the packer, which takes one byte a cycle, is
behind on a leaf of up to 45 bits). A precinct of n leaves in b bands is in HB at most
``8 n + 10 b + 4`` cycles after its close, 1,570 cycles for 192 leaves. The testbench's precincts take
about 5 cycles a leaf (20 cycles for one leaf, about 100 for 16 leaves in 3 bands). With 1 KB blocks and
precincts of 192 blocks at 8 cycles a leaf, the rule above gives 270.3 cycles a block with N = 3, 268.5
with N = 4 and 273.1 with N = 2. Precincts of 64 blocks or fewer cost nothing at any N.

The state memory of a precinct is busy until its header is in HB, and the precinct after next needs it.
Even one-block precincts leave two coding loops (532 cycles) for a header of at most 22 cycles, so
selections wait for it only while the output is held.

Expected figures
~~~~~~~~~~~~~~~~

The testbench measures the mean cycles per block over the steady part of its workload and prints
``FIGURE cycles_per_block N`` (rounded up). The limit is 272. The measured column is from ``make coders``
on the RTL of the one-cycle loop.

.. list-table::
   :header-rows: 1

   * - Testbench run
     - Coders
     - Expected cycles a block
     - Measured
   * - ``test=workload``, workload part
     - 2, 3 and 4
     - about 269, set by the input loop
     - 269, 269 and 269
   * - ``test=workload``, burst part
     - 3 and 4
     - about 269. Its groups hold runs of four 2 KB blocks
     - 270 and 269
   * - ``test=workload``, burst part
     - 2
     - above 272, since a run of four is beyond the two that four halves hold (open)
     - 305

Memories
--------

All memories are single-port IHP macros behind ``ra_sram_256x64``, ``ra_sram_256x32`` and
``ra_sram_512x32``. A_BM is tied high, the BIST inputs are tied off and A_DLY is tied to 1. The wrapper
captures every read in a register bank at the macro's pins. At the slow corner the read data comes 5.2 ns
after A_CLK (6.4 to 6.7 ns for the 512x32), so the capture registers sit at the pins and a second stage
carries the data on. A read presented in cycle 0 gives data in the wrapper's register from the end of
cycle 1.

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Count
     - Use
   * - IB0, IB1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - input halves
   * - MD
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - length model
   * - SBk_0, SBk_1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2 per coder
     - segment halves
   * - PS0, PS1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - precinct state, alternating by precinct
   * - HB
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - packet headers

Scan and clock gating
---------------------

Full scan uses mux-D scan flops in 8 chains. Chains 0 to 6 hold the clk domain, balanced to within 5%, and
chain 7 holds the ring_clk domain, so no chain changes clock. No chain ends on a synchronizer's first
stage. ``ra_clock_gate`` (sg13g2_slgcp_1, test enable from ``scan_en``) gates the clock at the root of each
coder, the input buffer, each segment buffer pair and the header buffer. In ``shift`` mode ``test_mode`` is
1 and both clocks run at 25 MHz.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.47
   * - Setup uncertainty
     - 0.25
   * - 5% derate on the unshared clock path (about 3 ns of insertion)
     - 0.15
   * - Scan flop clock-to-output and setup, slow corner
     - 0.77
   * - 5% late derate on the remaining data path
     - 0.37
   * - Left for logic and wire
     - 6.9

A read from a 256-word SRAM (5.2 ns) leaves about 2.2 ns for the wire to its register bank, and one from
HB (6.4 to 6.7 ns) about 0.9 ns, so every capture bank sits at the pins. The SRAM inputs need up to 1.1 ns
of A_DIN hold at the slow corner (0.45 ns at the fast one) and 1.4 ns on A_ADDR at slow edges. Each SRAM
clock pin has its own buffer with a sharp edge (0.5 ns limit, the macro's tables end at 0.595 ns) and is
clocked slightly early against the registers that drive it. Placed timing at the slow corner, with scan
flops, clock gates, derates and uncertainty in, must reach a worst slack of -0.42 ns or better before the
clock tree, and 0 after routing.

With the prepare path in one cycle, every worst path of placement ran from ``first_of_tile`` through the
33-bit B - T[p] subtract into the prepared never flags, base and limits, about 30 logic levels and 13
placement buffers. The three prepare steps and the per-candidate B - len take the selector off the top
of the list. The table gives the placed timing at the slow corner (``3_place_timing.rpt`` and a report
of the selector's own endpoints on the same database).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst selector path
     - Slack (ns)
   * - G12 (main, ``93122df``)
     - -2.60
     - -3873.15
     - ``u_selector.first_of_tile`` to ``u_selector.prepared_never[8]``
     - -2.60
   * - R1 (branch rtl, ``2bf8e77``)
     - -0.45
     - -419.99
     - ``coder_length_total[24]`` to ``budget[13]`` (B' in the loop cycle)
     - -0.01
   * - R2 (branch rtl, ``cee88cc``)
     - -1.35
     - -1321.71
     - ``coder_length_total[23]`` to ``budget[15]``
     - +0.15
   * - R3 (branch rtl, ``6ef8d06``)
     - -1.79
     - -650.54
     - ``coder_length_total[35]`` to ``select_length_front[2]`` (the selection record), with ``budget``
       at +0.32
     - -0.25

In R1 the prepare steps themselves have at least +0.38 ns (``budget`` to ``prepared_fit_limit``), and
their second and third steps +1.8 ns or more. R2 and R3 take the 12-bit subtract and then the borrow's
select off the winner's path, which brings the paths into ``budget`` from -0.01 to +0.32 ns. The other
negative paths are these:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - R1 (ns)
     - R2 (ns)
     - R3 (ns)
   * - ``mel_length`` or ``magsgn_length`` of a coder
     - ``coder_length_front`` and ``coder_length_total``
     - above 0
     - above 0
     - -1.79
   * - ``mel_length`` or ``magsgn_length`` of a coder
     - its write queue's storage, ``bank_head``, ``pending`` and ``write_valid``, and ``coder_drained``
     - -0.45
     - -1.35
     - -0.63
   * - ``u_input_buffer.capture_write``
     - ``histogram0``, ``histogram1``
     - -0.23
     - -0.63
     - above 0
   * - ``scan_en`` (input port)
     - scan enables across the coders, the packet builder, the clock gates and the selector
     - -0.06
     - -0.80
     - -0.32

The netlists of R1 to R3 differ only in the selector, yet the coder paths move by more than 1 ns between
them. Their worst paths are mostly chains of sg13g2_buf_1 from timing repair (about 50 in R3's path to
``coder_length_front[34]``, 6 ns of its 9.6 ns), where the length registers sit far from the coder logic
that drives them. R3's record path to ``select_length_front`` starts from such a register.

Three changes closed these paths at placement. Placement now takes such chains out after its setup
repair and sizes again without buffering (on R3's database: -1.79 to -0.61 ns, 124 chained cells). The
coders register their running length sum and the over-2048 test a cycle ahead, so the write queue takes
the drop from flops (worst coder slack -2.09 to +0.12 ns on its own branch). The flow's SDC gives
``scan_en`` no input delay, since only shift mode times it. Run G13 (main ``d303780``), with all three,
placed at +0.131 ns with 93 endpoints left before its setup repair, and reached +0.234 ns after the
clock tree.

Floorplan
---------

The outline is a rectangle about 1.3 wide to 1 high, sized so that standard cells plus macros fill 54% of
the core. The macros take 0.974 mm2 (eight 256x64 at 784.48 x 118.78 um, three 256x32 at 416.64 x 118.78 um
and one 512x32 at 416.64 x 191.34 um). The plan assumed about 0.74 mm2 of cells, which gave 3.17 mm2, near
2030 by 1560 um.

The RTL was frozen at commit ``2bbb9f0``. Its netlist after scan replacement has 62,545 standard cells
with 1.260 mm2 of area, so cells and macros take 2.234 mm2. A die of 2330 by 1800 um (1.29 to 1) with a
10 um margin gives a core of 4.104 mm2, and a utilization of 54.4%. After that, an RTL change needs a
reason from a report, a review or a failing test, given in its commit.

Column W stacks, from south to north, MD, the predictor band (160 um), IB1, the input band (220 um), IB0,
PS1, the header band (120 um), HB and PS0. The bands were widened from the plan's 100 and 70 um when global
routing overflowed there (runs/global_route.rst). Every macro has a keep-out of 15 um in front of its pin
row and 10 um at its sides.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - W
     - 784 um
     - Input tile at mid-height (IB0 in R0, input logic, IB1 in MX), MD below it with its pins facing up,
       PS0, PS1 and HB facing the header logic, ring node at the north edge
   * - C
     - 784 um
     - One tile per coder, north to south: SBk_0 in R0, the coder strip, SBk_1 in MX
   * - E
     - about 540 um
     - Second read stages of the segment buffers, segment read mux, output sequencer, ``pkt_*`` skid

Neighbouring coders' segment buffers stand 20 um apart in column C. Abutted, as they were up to run G6,
their pinless edges put the macros' own Metal2 and N-well shapes within the kit's M2.b and NW.b1 spacing
of each other (2,576 and 516 markers from the kit's deck on G6F). The gap holds no rows, and the coder
pockets are 10 or 20 um lower for it.

Macros stay in R0 or MX so that their Metal4 supply pins stay upright. The SRAMs block Metal1 to Metal4,
and each is as wide as its column, so every north-south wire past a macro row runs in a channel between
columns: the quad broadcast (64 bits), lengths, start planes, read data, the predictor's 480 threshold
bits, the ring node's held data and the clock. The W/C channel is 200 um wide. The plan's 80 um overflowed
beside IB1 once the repair buffers were in (runs/global_route.rst); 120 um routed without overflow in run
G5, but the clock nets, which take Metal4 for their vertical runs, found the channel full beside the
coder macro walls and detoured round them, to 4.0 ns of insertion on global-route wires
(runs/first_full_pass.rst). A 200 um channel has 416 tracks on each of the vertical layers Metal2 and
Metal4 (0.48 um pitch); with the 65% and 15% that global routing holds back on them, about 500 vertical
tracks remain. Column C gets a placement density cap near 65%. Where macros face each other across the
W/C channel, a soft placement blockage covers the whole passage between them, from the lower macro's
keep-out to the upper one's, and keeps the placer out of it, while clock and repair buffers can still be
legalized there. With the blockage over the span where the macros overlap alone, the placer filled the
rest of the passage beside IB1 (903 cells in run G13, against 20 in run W4 with the whole passage
covered), and in run W0 the nets through it were routed 10 to 15 times their half perimeter
(runs/placement_walls.rst).

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps that cross the
SRAMs' upright Metal4 supply pins, and vertical TopMetal1 straps that carry the block's supply pins.
TopMetal2 belongs to the chip, whose straps cross the TopMetal1 pins at a 100 um pitch. Those crossings
are the sources for the static IR analysis, and the drop is held to 3% per rail.

Clock tree
----------

The SRAMs are as wide as their columns and block Metal1 to Metal4, so a clock buffer on the wrong side
of a macro wall reaches its loads only through one of the two vertical passages, the W/C channel and
column E. A stock tree builder clusters sinks without regard to the walls, and in run G6E this gave 2.2
to 3.9 ns of insertion delay and 1.7 ns of skew. The tree is therefore built in two parts by
flow/clock_tree.tcl. The die is divided into regions that no wall crosses, every register and clock gate
belongs to the region that holds it, and a trunk brings each clock to one entry per region. The tree
builder then sees one region's sinks at a time.

The regions are found from the placed macros. Column W has four: the north (above IB0, holding the header
band and the ring node), the input band, the predictor band, and the south (around MD). Each coder strip
is the pocket between its two segment buffers together with the stretch of column E beside it, cut at the
middle of the gaps between coders. The W/C channel is cut at the same heights. The sink counts below are
from study CK1 (the G6E netlist placed on the current floorplan).

.. list-table::
   :header-rows: 1

   * - Region
     - clk registers
     - Behind clock gates
     - ring_clk registers
   * - West north
     - 1,103
     - 42 (header buffer, input buffer)
     - 175
   * - Input band
     - 312
     - 499 (input buffer)
     - 0
   * - Predictor band
     - 343
     - 108 (input buffer)
     - 46
   * - West south
     - 313
     - 602 (input buffer, coder 2)
     - 0
   * - Channel, north
     - 315
     - 38 (coder 0)
     - 0
   * - Channel, middle
     - 322
     - 202 (input buffer, coders 0 to 2)
     - 2
   * - Channel, south
     - 84
     - 245 (coder 2)
     - 0
   * - Coder 0 strip
     - 173
     - 2,032 (coder 0)
     - 0
   * - Coder 1 strip
     - 647
     - 1,682 (coders 0 to 2, input buffer)
     - 0
   * - Coder 2 strip
     - 3
     - 2,441 (coders 1 and 2)
     - 0

``clk`` enters on the south edge where columns W and C meet. A buffer at the pin drives the trunk north
through the W/C channel to a root buffer at mid-height, and the root drives one tap buffer in the channel
for each coder band (north, middle, south), placed at the mean height of that band's entries. Each tap
drives the entries and clock gates of its band, eight at most, over horizontal Metal5 wires that pass
above the macros. The trunk's nets route on Metal4 and Metal5 with a double-width, double-spacing rule.
A clock gate whose registers lie in several regions gets a copy in each of them, with the same enable and
test enable, so that no gated net crosses a wall. Each gate or copy sits among its region's registers,
takes its clock from a tap of its band, and drives the region's tree through a buffer beside it, since the
gate cell is weak. In run G7 the clk trunk has two taps a band, which drive 26 gates and copies and 12
entries. ``ring_clk`` enters on the north edge of column W and has the same structure, with taps in the
channel for the ring node in the north and its held-data registers beside the predictor band.

Below each entry the tree builder makes an ordinary tree from that region's registers alone (clusters of
8, 60 um across, buffers every 300 um). The script then balances the regions. Each entry and gate has a
group, the registers below it, and the mean clock arrival of each group is measured at the slow corner. A
group that arrives early gets a chain of small buffers ahead of its entry, worth 80% of its lead, with
gates handled before the entries below them, and the measurement is repeated. The tree stage's estimates
miss the detours of the nets that leave a region, so the balance is repeated on the first global route
after the electrical repair and before timing repair, with each group judged by the middle of its arrival
range, since the skew target is on the extremes. On G7's first global route clk arrived between 1.78 and
2.18 ns at the slow corner and between 0.81 and 0.97 ns at the fast one, and ring_clk within 0.08 ns
(runs/clock_structure.rst).

Entries from the side of each pocket meet the targets with margin on the global route, so no vertical
passage through the macro walls was opened. The trunk's vertical runs use the W/C channel, and its
horizontal runs cross column C on Metal5 above the SRAMs.

Each SRAM clock pin has its own buffer, fed from the input of the nearest leaf buffer of its clock, so
that the macro is clocked slightly before its registers. The tree must stay within 3.0 ns of insertion
delay and 0.6 ns of skew at every corner, over all registers and the 12 macro clock pins. Clock nets keep
0.6 ns of transition and 0.5 ns at the macro clock pins. IHP's fanout limit of 8 binds the tree.

A clock gate takes its clock from its band's tap, ahead of the registers that launch its enable by the
depth of its region's tree, about 1 ns at the slow corner. The enable paths meet setup with this: on
G7's global route the worst of them, from rst_n through the test-mode bypass, had 1.15 ns of slack, and
no gate enable was among the five worst paths of clk (0.05 ns).
