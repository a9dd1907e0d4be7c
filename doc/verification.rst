Verification
============

The top-level testbench (``tb/lanarkite_ra_tb.sv``) was written from the specification, apart from the
RTL, and checks the block only at its ports. The reference model (``model/lanarkite_model.py``) codes
every block at every plane and gives, per block, the predicted lengths and thresholds and each
candidate's length and CRC-32. The bench keeps its own budget, share and start plane from the
specification's formulas, checks every segment against the model's candidate at the plane named in its
trailer, rebuilds each header with its own tag-tree encoder, and checks the order of frames and every
flag. Runs in which no coder can sit out also compare the whole stream word for word with the model.
``make -C model`` decodes every coded stream and header back to its values and checks that the committed
vectors still match their generator.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``test=workload``
     - full 32x32 blocks averaging under 1 KB, alternating 1.5 KB and 0.5 KB blocks, dense runs of quads,
       long ``pkt_ready`` stalls, then ``rst_n`` and the burst case with its own configuration; prints
       ``FIGURE cycles_per_block`` and gives the power activity
   * - ``test=edges``
     - blocks 16, 24 and 28 wide and 7 rows high, window clamping at p* = 0 and p* = mb - 1, the 2048-byte
       candidate kept and the 2049-byte one dropped
   * - ``test=order``
     - output order at a precinct's close, three-band headers with blocks left out, sit-outs with the
       output held, precinct-state reuse
   * - ``test=budget``
     - a full frame's spend against the budget, tiles that run short
   * - ``test=ntb``
     - ring writes to NTB swept cycle by cycle around the start of a tile, with BUDGET read after each
       block, a tile boundary with a nearly empty budget
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-traffic and short pulses around an MD_DATA access, then a transfer and a ring
       access in the first cycle after the reset
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone in mid-reply, then a request in the first ring cycle after it
   * - ``test=framing``
     - ``coef_last`` early, late and missing, discard to the first block of a tile, ``pkt_restart``, then
       restarts swept one cycle at a time across the start and selection of a one-quad tile start
   * - ``test=coders``
     - 2048-byte candidates whose front and VLC regions share a word in every coder, long VLC words with
       0xFF bytes, MEL states 9 to 12, stuffer flushes
   * - ``test=predictor``
     - length-model rows with the top bits set, budgets just above and below a threshold
   * - ``test=gap``
     - blocks followed by input gaps of 8,000 cycles: the first block after reset alone, a precinct's
       close, blocks in the middle of a precinct, a one-quad block, a precinct with no block included, and
       a precinct of 1.5 KB blocks sent while the output is held, so that its last blocks wait for a free
       half
   * - ``test=config``
     - ring writes to MBj, WEIGHTj and TILE_BLOCKS while a tile's first block is coded or still arriving
   * - ``test=burst`` (``make burst``, not a sign-off run)
     - the burst case alone: groups of four 2 KB blocks and six 0.3 KB blocks (mean 982 bytes), eight
       groups
   * - ``test=stall`` (``make stall``, not a sign-off run)
     - ten precincts of eight full blocks, three in four of which have a finest candidate above 2 KB

Sign-off takes at most twelve runs, and the list in ``design.json`` now has twelve. The burst and stall
runs stay outside it, since the workload run already plays the burst case and sign-off takes no figure
from the stall run.

Sit-outs
--------

A block starts once one coder has a free half, and only the coarsest planes of its window that the free
coders allow are coded. A segment may therefore come from a coarser plane than the finest one that fits,
as long as the finer planes that fit number at most W - 1, where W = min(N, mb) is the window's size. The
bench counts those planes as left out. At the end SITOUTS must be at least the planes that the bench saw
left out, and in runs without a framing error at most the sum of W - 1 over all blocks. The rule sits in
``MIN_FREE_CODERS`` and ``window_left_out()`` of the bench.

Cycle rules
-----------

The bench holds no latency of the selection loop. Where the specification fixes an outcome by the cycle
in which two events meet, a run sweeps one of them a cycle at a time across the other and checks the
outcome at the ports.

- The NTB run moves a ring write to NTB across the start of a one-block tile. The block must take one of
  the two values for its window, its fit and its charge alike, STATUS.ntb_taken must say which, and
  BUDGET must read that value less the segment's length. A probe (below) also checks the cycle rule
  itself.
- The framing run moves a framing error across the start and selection of a one-quad tile start A, with
  the error on the beat after A. Whatever the cycle, BLOCKS_CODED and BUDGET must agree. Either
  BLOCKS_CODED is one up and BUDGET is NTB less A's length, or BLOCKS_CODED is unchanged and BUDGET holds
  its old value or NTB. A later error must never find A less far along, and a segment of A on ``pkt_*``
  means that A was counted. The run prints one letter a cycle (``c`` counted, ``s`` started, ``.``
  neither).

The config run writes the new value only after A has claimed its input half, either once its last beat
is in or after its ninth beat with the rest following while the write is in flight. A must keep the old
value for its window, fit and zbp, and the tile's next two blocks, whose first beats come after the
write's reply, must take the new one. Note that the interface leaves the order free for a block whose
first beat comes before the reply, while the specification's rule (values read when the block claims its
half) fixes it, and the bench follows the specification. Each tile has its own NTB, chosen by the
generator so that A with the new value and the second block with the old one would each give another
segment or zbp.

Throughput
----------

Sign-off takes ``FIGURE cycles_per_block`` from the workload run alone, and the locked goal (272) judges
it. So the workload run measures two sequences. It plays the workload case and measures blocks 4 to 79,
then resets the block with ``rst_n``, writes the burst case's configuration, plays the eight burst groups
and measures blocks 10 to 69. Each part prints ``NOTE workload cycles_per_block N`` or
``NOTE burst cycles_per_block N``, and the FIGURE line gives the larger of the two.

The bench itself never fails a run on throughput, because sign-off records no figure from a failed run.
``scripts/run_bench.sh`` reads the goal from ``signoff/lanarkite_ra.limits.toml`` and marks every part
that is over it, so ``make bench``, ``make burst``, ``make stall`` and ``make coders`` fail while a part
misses the goal. Note that the power activity of the workload run now also covers the reset and the burst
groups.

The stall run measures content that stalls the coders. Three blocks in four hold, in every quad, one
sample of exponent 14 or 15 and three of magnitude 1. At plane 0 every lane is significant and takes 15
or 16 MagSgn bits, so the finest candidate passes 2 KB near quad 200 and is dropped, while at plane 1
only the large sample is left and the candidate keeps about 1 KB. The fourth block is about 0.3 KB.
Weights of 0 give p* = 0 and a share of 4095, so plane 1 wins the large blocks and the blocks sent
average 863 bytes. The run prints ``NOTE stall cycles_per_block N``, which ``make stall`` judges against
the goal.

Assertions inside the design
----------------------------

Three probes check what the ports cannot show. They live in ``tb/lanarkite_ra_probes.sv``, which
``scripts/run_bench.sh`` binds into ``lanarkite_ra`` with the design's own NUM_CODERS, so every coder is
watched at 2 to 4 coders. Every run of ``make bench``, ``make burst``, ``make stall`` and ``make coders``
carries them.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bad input that it was seen to fail on
   * - ``dut.u_selector.share_valid`` is low in every cycle in which
       ``dut.u_selector.current_assigned`` is 0
     - ``tests/cases/probe_share_valid.patch`` ties u_selector's ``share_valid`` input to 1, and the
       workload run fails at the first clock edge
   * - In a cycle in which ``dut.ntb_taken`` marks a first_of_tile start, the NTB register has not changed
       at the edge that began it, and at the next edge ``dut.budget`` takes the value that NTB held in it
     - ``tests/cases/probe_ntb_steady.patch`` lets such a block start in the cycle after a ring write to
       NTB, and the NTB run fails on both assertions and on STATUS.ntb_taken
   * - ``write_index`` of ``dut.gen_coder[k].u_coder.u_mel_buffer`` is below 33 on every ``write``, for
       every coder k
     - ``tests/cases/probe_mel_index.patch`` writes every MEL byte 32 places on, and the workload run
       fails on coder 2's second MEL byte (index 33)

The MEL buffer now carries the same bound as an assertion of its own, and ``scripts/run_bench.sh`` lets a
run go on after an assertion of the RTL, so that the probe also reports. The NTB probe relies on
``ntb_taken`` being high in the loop cycle of the start, as ``ra_selector`` drives it.

The sign-off bench does not carry these assertions, and CI does not run them. Sign-off forbids a bench
that reaches inside the design, and it runs the bench on netlists and on the flattened design of each
mutant, where these instance paths do not exist. The assertions name ``current_assigned``, ``ntb``,
``ntb_taken``, ``budget`` and the ``gen_coder`` and ``u_mel_buffer`` instances, so a change of those names
in the RTL breaks the build of ``make bench`` until the probe file follows.

Bad inputs
----------

``make bench-cases`` applies each patch to a copy of the RTL in the build folder, plays the run named
below, and requires the miss that the check gives. With a wrong records file it plays the run against
the wrong expectation instead.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Miss
   * - the three probe patches above
     - workload, NTB
     - the probe's own
   * - ``tests/cases/gap_selection_waits.patch`` (a block is selected only once the next one is predicted)
     - gap
     - the first block after reset has not left 8,000 cycles after its last beat
   * - ``tests/cases/restart_budget_cleared.patch`` (a restart clears the budget register)
     - framing
     - a restart finds BUDGET at 0 though the tile start was not counted
   * - ``tests/cases/config/blocks_stale.hex`` (the second block of each tile keeps the old value)
     - config
     - headers and segments of those blocks
   * - ``tests/cases/config/blocks_early.hex`` (the first block of each tile takes the new value)
     - config
     - headers and segments of those blocks
   * - ``tests/cases/burst/blocks_wrong_crc.hex``
     - burst
     - block 24

The patches are written against the RTL of the one-cycle selection loop, so they do not apply to an
older ``rtl/``.

Coder counts
------------

``make coders`` builds the bench at NUM_CODERS = 2, 3 and 4, each in its own folder, and runs the
workload run. The figures below are from the RTL of the one-cycle selection loop (commit ``0b63843`` of
its branch), with every other run also played from each build.

.. list-table::
   :header-rows: 1

   * - Coders
     - Workload (cycles per block)
     - Burst (cycles per block)
     - Stall (cycles per block)
     - Other runs
   * - 2
     - 269
     - 305
     - 331
     - ``test=framing`` fails, the rest pass
   * - 3
     - 269
     - 270
     - 331
     - ``test=framing`` fails, the rest pass
   * - 4
     - 269
     - 269
     - 331
     - ``test=framing`` and ``test=budget`` fail, the rest pass

The burst figure at two coders is the open item of the specification (runs of four 2 KB blocks against
the two that four halves hold). With four coders the window reaches one plane coarser, which always fits
in the budget case, so that case (built for three coders) no longer drives a tile dry. That is a gap in
the stimulus, not an output fault.

Results
-------

The runs below are on the same RTL, from ``scripts/run_bench.sh`` with the probes bound in.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``test=workload``
     - pass, workload 269 and burst 270 cycles a block
   * - ``test=framing``
     - fails in the restart sweep (below)
   * - ``test=gap``
     - pass, each gap's blocks out 82 to 490 cycles after the last beat, 2,557 behind the held output
   * - ``test=config``
     - pass
   * - ``test=stall``
     - 331 cycles a block at a mean of 863 bytes, over the goal of 272
   * - the other seven sign-off runs and ``test=burst``
     - pass
   * - ``make bench-cases``
     - every bad input gives its miss

``signoff run signoff/lanarkite_ra.toml --only design,bench,coverage``, on a checkout with that RTL in
place of ``rtl/``, passes design and 15 of the 16 bench items, with ``bench_cycles_per_block`` at 270 and
1.6 s of simulation for the twelve runs. The framing run fails there as above, so coverage could not
run, and mutants were not run.

The restart sweep prints ``.............sc......s..............c`` followed by ``c`` to the end: a
framing error 13 cycles after the tile start leaves BUDGET at NTB, one 14 cycles after it finds the block
counted and charged, and errors 15 to 35 cycles after it find it uncounted again. In a simulation with
the selector's signals printed, the restart of the 13-cycle trial came while the rate predictor read the
block's last MD words. ``read_valid_1`` and ``read_valid_2`` of ``ra_rate_predictor`` clear on ``rst_n``
alone, so the reads in flight carried the cost pipeline on, and ``next_valid`` rose 6 cycles after the
restart. The block started, the coders never coded it, and the selector waited with it open until the
next trial's block was coded, then selected it with those lengths. A block that has arrived when a
framing error comes must be dropped by the restart, so this is a fault of the RTL, not of the bench.

The stall figure is content that the specification lists as open. Six blocks in eight stall the coders,
so each of them costs about 87 cycles beyond the 266 of the coding loop, within the specification's
bound of 139.

Not covered
-----------

No run drives two runs of four 2 KB blocks parted by one small block (review row L4), a precinct of 192
leaves or a header's encoding time (L5), or a sit-out with mb below the coder count (L8). The prepared
flags of L6 are checked only through their outcomes, and SITOUTS is not checked across a restart (L12),
since the restart sweep has no sit-outs. L10 and L11 are checked by timing and by the model's own search.
