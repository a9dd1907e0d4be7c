Lanarkite-RA interface
======================

This is what the neighbours of Lanarkite-RA see: the wavelet/quantizer block on the west edge, the
codestream assembler on the east edge, the register ring on the north edge and the test controller on the
south edge. Every rule needed to verify the block from its ports is here or in the specification
(doc/spec.rst), which gives the coding itself.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 118 MHz coding clock
   * - ``rst_n``
     - in
     - 1
     - async
     - clk domain reset, active low, at least 4 clk cycles with the clock running
   * - ``ring_clk``
     - in
     - 1
     -
     - 25 MHz ring clock, asynchronous to clk
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring_clk domain reset, active low, at least 4 ring_clk cycles
   * - ``coef_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``coef_ready``
     - out
     - 1
     - clk
     - the beat is taken when valid and ready are both 1
   * - ``coef_data``
     - in
     - 64
     - clk
     - one quad of four sign-magnitude samples
   * - ``coef_desc``
     - in
     - 24
     - clk
     - code-block descriptor, read on a block's first beat
   * - ``coef_last``
     - in
     - 1
     - clk
     - last beat of a block
   * - ``pkt_valid``
     - out
     - 1
     - clk
     - a word is offered
   * - ``pkt_ready``
     - in
     - 1
     - clk
     - the word is taken when valid and ready are both 1
   * - ``pkt_data``
     - out
     - 32
     - clk
     - four codestream bytes, first byte in bits 31:24
   * - ``pkt_last``
     - out
     - 1
     - clk
     - last word of a segment or header frame
   * - ``pkt_header``
     - out
     - 1
     - clk
     - the word belongs to a packet header
   * - ``pkt_bytes``
     - out
     - 2
     - clk
     - valid bytes of the last word modulo 4 (0 for 4), 0 on other words
   * - ``pkt_restart``
     - out
     - 1
     - clk
     - first word after a reset or restart
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - ring word
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - chain inputs, chain 7 on ring_clk
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - chain outputs

Port timing
~~~~~~~~~~~

Every port is driven or captured by a register with at most a buffer between. Budgets count from the mean
clock arrival at the block's registers, because the neighbours build their clock trees to the same
latency.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``coef_*``
     - clk
     - 3.8 ns
     - 3.8 ns
   * - ``pkt_*``
     - clk
     - 4.2 ns
     - 4.2 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 16 ns
     - 16 ns
   * - south ports in ``shift``
     - clk, ring_clk at 25 MHz
     - 10 ns
     - 10 ns

Coefficient input
-----------------

The input is a valid/ready stream. ``coef_ready`` comes from a register and a skid buffer, so a beat offered
while ready is 1 is always taken. The data and descriptor layouts are in the specification. A block of W by
H samples is exactly ``ceil(W/2) * ceil(H/2)`` beats, and ``coef_last`` marks the last one.

``coef_ready`` falls within three clk cycles after ``rst_n`` is asserted, and a beat taken before then is
dropped with the blocks in flight. It stays 0 for a few cycles after the release and until the enable bit
CTRL.enable is set, and it is 0 while both input halves are full. It is never 0 for any other reason, so
back-pressure from the output reaches the input only through full halves.

After a reset or a framing error the block takes beats again once enabled, and discards them through the
next beat with ``coef_last`` and then up to the first block of a tile, so a tile that starts at the first
beat taken is discarded too (STATUS.discarding is 1 meanwhile). Upstream needs no action, but every tile
must start with a block that has ``first_of_tile`` set.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``coef_last`` before beat nq - 1 (early)
     - framing error on that beat
   * - beat nq - 1 without ``coef_last`` (late or missing)
     - framing error on that beat
   * - framing error
     - FRAMING_ERRORS increments, CTRL.enable clears, ``coef_ready`` drops and the blocks in flight are
       dropped. After at most four more words of the old stream, the next word on ``pkt_*`` carries
       ``pkt_restart``
   * - a beat offered in the cycle after a framing error
     - may be taken, and is discarded with the rest of the abandoned block
   * - a beat in the first cycle after ``rst_n`` ends
     - not taken (``coef_ready`` is 0 until enabled)

Packet output
-------------

The output is a valid/ready stream of frames. ``pkt_valid`` stays 1 and the word stays unchanged until the
word is taken, except when ``rst_n`` is asserted, which drops ``pkt_valid`` within three clk cycles. ``pkt_ready`` may stay
low for any time. Nothing is lost meanwhile. Selections stop once every segment half is held, once both
precinct state memories wait for headers (HB holds up to four waiting headers), or once the record queue
(2N + 2 records) is full, and then the input halves fill and ``coef_ready`` drops.

A segment frame carries one code-block's coded data: MagSgn bytes, MEL bytes, VLC bytes and a two-byte
trailer ``{p[3:0], scup[11:8]}``, ``scup[7:0]``, where p is the coded plane and scup the MEL and VLC byte
count. A header frame (``pkt_header`` = 1 on each word) is one JPEG 2000 packet header for a precinct. A
block that is not included sends no segment, and appears only in its precinct's header.

Order
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - several segments of one precinct
     - in block order, which is the order of their beats on ``coef_*``
   * - a precinct closes while its last segments wait for the output
     - its segments, then its header, then the next precinct's first segment
   * - next precinct's segments ready before the header is encoded
     - they wait; the header always comes first
   * - a precinct with no included block
     - a one-byte header 0x00 and no segments
   * - reset or framing error in the middle of a precinct
     - the precinct is abandoned with no header. The first word afterwards has ``pkt_restart``, and the
       assembler drops every segment since the last complete header

Register ring
-------------

The ring carries three-word packets: a header, data bits 31:16 and data bits 15:0, on consecutive ring_clk
cycles. Header fields and the register map are in the specification. A request for this node (hop 0) is
answered by one reply with the same seq bit and address. The ring master keeps one transaction open at a
time.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a request with hop not 0
     - forwarded with hop - 1, two ring_clk cycles later
   * - a reply from another node
     - forwarded unchanged
   * - a second request for this node while one is open
     - dropped, RING_DROPS increments, no reply
   * - a reply ready while a forwarded packet passes
     - the reply waits until the packet has left
   * - an unmapped address or a write to a read-only register
     - error reply (op 3), nothing changes
   * - MD_DATA access while the predictor reads MD
     - the access waits, so its reply is later. The predictor sees either the old or the new word
   * - NTB write on the cycle the selection loop loads NTB
     - the loop takes the old value, and STATUS.ntb_taken ends 0
   * - write to WEIGHTj, MBj or TILE_BLOCKS while blocks are in flight
     - every block whose first beat is taken after the reply uses the new value, and a block keeps the
       values it read until it is selected. For a block whose first beat is taken before the reply the
       order is free
   * - ``rst_n`` while a clk register access is open
     - error reply and no effect, or the normal reply of an access that the clk domain had already done
       (the reset then undoes a write). MD keeps its words through ``rst_n``, and an MD_DATA write cut by
       ``rst_n`` may have been done whatever its reply
   * - a request whose header arrives while ``rst_n`` is asserted
     - error reply and no effect, or, when its last word arrives within three ring_clk cycles of the
       release, a normal reply after the reset
   * - ``ring_rst_n`` while an access is open
     - an access already handed to the clk domain completes there, and its reply is dropped. A request in
       the first ring_clk cycle after the reset ends is taken normally
   * - a request in the first clk-domain cycle after ``rst_n`` ends
     - answered normally with the reset values

Resets
------

``rst_n`` resets the whole clk domain, configuration included: budgets, weights and mb return to their
reset values and must be written again before CTRL.enable is set. ``ring_rst_n`` resets only the ring node
and leaves coding and configuration untouched. Both are synchronized on both edges inside the block, so
the block's outputs change only on clock edges even when a reset is asserted.

Scan
----

In ``shift`` mode ``test_mode`` is 1, ``scan_en`` shifts the eight chains, and both clocks run at 25 MHz.
Chains 0 to 6 are in the clk domain and chain 7 in the ring_clk domain. With ``scan_en`` 0 a capture
cycle is taken. The chain lengths are given in the hand-off's scan report.
