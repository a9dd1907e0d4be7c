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
     - ``rst_n`` alone in mid-traffic, while the held output keeps four headers waiting in HB, and short
       pulses around an MD_DATA access, then a transfer and a ring access in the first cycle after the
       reset
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone in mid-reply, then a request in the first ring cycle after it
   * - ``test=framing``
     - ``coef_last`` early, late and missing, discard to the first block of a tile, ``pkt_restart``, a
       restart while headers wait in HB behind a long segment, then restarts swept one cycle at a time
       across the start and selection of a one-quad tile start
   * - ``test=coders``
     - 2048-byte candidates whose front and VLC regions share a word in every coder, long VLC words with
       0xFF bytes, MEL states 9 to 12, stuffer flushes, 32-byte MEL streams won by each coder, and blocks
       sent straight after a block whose coarsest plane wins
   * - ``test=predictor``
     - length-model rows with the top bits set, budgets just above and below a threshold, then ``rst_n``
       and the prepare case with its own configuration: thresholds that the selector's split compares
       decide only in their upper bits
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

The runs that compare the stream word for word (edges, coders, predictor and reset_ring) leave no room
for a sit-out, and the first three require SITOUTS to read 0 at the end. Each block of these runs waits
until the output has been quiet for 600 cycles, which frees every half. A block marked in its first beat
(bit 91 of ``beats.hex``) is sent at once instead. The coders run marks a block only where the block
before it is selected while the marked one is still arriving. The only half then taken is the one that
holds the earlier segment, so every coder still has its other half free.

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

Restarts
--------

Only the first word sent after a restart carries ``pkt_restart``, so a restart whose blocks left nothing
on ``pkt_*`` before the next restart gives no word of its own. The records mark the first block accepted
after each restart or reset as a resume point, and the bench notes each resume point as its first beat is
taken at the input. A ``pkt_restart`` word belongs to the latest restart, so the bench resumes its
expectation at the latest resume point taken by then, and passes over the earlier ones since the last
``pkt_restart``. This holds because the next resume point needs another restart, which drops whatever
the earlier one had not yet sent. A ``pkt_restart`` with no new resume point taken is a miss, and at the
end the output must have resumed at the last resume point. Blocks passed over this way are checked only by the counters
of the restart sweep, which the sweep requires to agree with BUDGET at every trial.

In the restart sweep the tile start is dropped whenever the error comes before its selection, and also
for some cycles after it, when the block is counted but the restart comes before its first word reaches
the skid buffer. The run prints the number of resume points that sent nothing (45 on the RTL at
``da752d3``).

Headers waiting in HB
~~~~~~~~~~~~~~~~~~~~~

A reset or restart must also empty the queue of headers that wait in HB for their precinct's segments to
leave. The first precinct after it then has to wait for its own header, which it does only when the
queue's count is clear. Two steps of the records put headers in HB at a reset and at a restart. The bench
has no step of its own for this, since the records set the timing.

- In the reset_clk run the bench holds ``pkt_ready`` at 0 from cycle 400 to cycle 700 of the phase that
  carries the reset. A one-block 32x32 precinct is selected inside that window, three one-quad precincts
  follow it, and ``rst_n`` comes at beat 70 of the next block.
- In the framing run a fourth framing error comes in a tile of one-block precincts. Its third block has
  the tile's whole budget and a 1977-byte segment, so the output is busy for about 500 cycles after its
  selection. The 32x32 block without ``coef_last`` enters the input half that this block frees, and the
  restart comes about 260 cycles later, in the middle of that segment.

Both resets are followed by a tile of four one-quad precincts. Each needs its header within a few cycles
of its selection, so a count left over from before the reset makes the output send a header that is not
its own.
``make header-counts`` builds the bench with a print of the packet builder's count (the patch
``tests/cases/header_count_note.patch``, applied to the build's copy only) and gives, on the records of
this step:

.. list-table::
   :header-rows: 1

   * - Run
     - Event
     - Headers waiting
     - Note
   * - ``test=reset_clk``
     - ``rst_n`` at cycle 14,700
     - 4
     - as many as HB holds, none of which could leave while ``pkt_ready`` was held
   * - ``test=framing``
     - the fourth restart, at cycle 7,339
     - 2
     - the run's note ``frame of 1124 bytes cut by a restart`` shows the 1977-byte segment cut

No other restart of the framing run finds a header waiting. In a trial build of the records with the reset
at beat 10 of the cut block, one header waited at ``rst_n`` and the bad input below was still caught at the
first one-quad precinct.

Prepare case
------------

The selector compares the budget with each threshold in parts (bits 31:22, 21:12 and 11:0, and a flag
for bits 31:12 exactly one above), so two of its flags decide only with large values. The predictor run
plays the prepare case after its own, with TILE_BLOCKS at 100 and NTB at 0x3FF005, after a reset.

- A 32x32 tile start wins plane 0 with 705 bytes. The 8x8 block after it, sent at once so that it
  starts at that selection, has T[2] = 0x3FEFDF, 38 below NTB but in the 4096-byte step below, and T[0]
  and T[1] above NTB. The budget after the charge is below T[2], so p* is 3 and plane 2 is sent. With the
  one-above flag held at 0 the limit of plane 2 reads 4095, plane 2 qualifies and plane 1 is sent.
- An 8x8 tile start has T[0] = T[1] = 0x4E1B1E, which reaches bit 22 while NTB does not, so p* is 2 and
  plane 1 is sent. With the less-than flag of bits 31:22 held at 0 both planes qualify and plane 0 is
  sent.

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

Four probes check what the ports cannot show. They live in ``tb/lanarkite_ra_probes.sv``, which
``scripts/run_bench.sh`` binds into ``lanarkite_ra`` with the design's own NUM_CODERS, so every coder is
watched at 2 to 4 coders. The fourth is bound into ``ra_sram_256x32`` instead, and it watches the MD
memory and both Lblock memories (``u_md``, ``u_ps0`` and ``u_ps1``). Every run of ``make bench``,
``make burst``, ``make stall`` and ``make coders`` carries them.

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
   * - In every 256x32 wrapper, ``macro_read_data`` (the macro's A_DOUT) has not changed at an edge at
       which ``read_enable`` was low
     - ``tests/cases/sram_write_through.patch`` drives A_REN with ``enable``, so every write is also a
       write-through read, and the predictor run fails at the first ring write to MD

The MEL buffer now carries the same bound as an assertion of its own, and ``scripts/run_bench.sh`` lets a
run go on after an assertion of the RTL, so that the probe also reports. The NTB probe relies on
``ntb_taken`` being high in the loop cycle of the start, as ``ra_selector`` drives it.

The sign-off bench does not carry these assertions, and CI does not run them. Sign-off forbids a bench
that reaches inside the design, and it runs the bench on netlists and on the flattened design of each
mutant, where these instance paths do not exist. The assertions name ``current_assigned``, ``ntb``,
``ntb_taken``, ``budget``, the ``gen_coder`` and ``u_mel_buffer`` instances and the wrapper's
``read_enable`` and ``macro_read_data``, so a change of those names in the RTL breaks the build of
``make bench`` until the probe file follows.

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
   * - the three probe patches of ``lanarkite_ra`` above
     - workload, NTB
     - the probe's own
   * - ``tests/cases/sram_write_through.patch``
     - predictor
     - ``u_md``: macro read data changed at an edge without a read
   * - ``tests/cases/gap_selection_waits.patch`` (a block is selected only once the next one is predicted)
     - gap
     - the first block after reset has not left 8,000 cycles after its last beat
   * - ``tests/cases/restart_budget_cleared.patch`` (a restart clears the budget register)
     - framing
     - a restart finds BUDGET at 0 though the tile start was not counted
   * - ``tests/cases/restart_cost_read.patch`` (the predictor's cost reads without their own flag, which
       the restart clears)
     - framing
     - a restart finds the tile start not counted, though one a cycle earlier found it counted
   * - ``tests/cases/config/blocks_stale.hex`` (the second block of each tile keeps the old value)
     - config
     - headers and segments of those blocks
   * - ``tests/cases/config/blocks_early.hex`` (the first block of each tile takes the new value)
     - config
     - headers and segments of those blocks
   * - ``tests/cases/burst/blocks_wrong_crc.hex``
     - burst
     - block 24
   * - ``tests/cases/mel_byte30_bit7.patch`` (mutant below)
     - coders
     - segment of block 19
   * - ``tests/cases/selector_free_half.patch`` (mutant below)
     - coders
     - SITOUTS 2 in a run that leaves no plane out
   * - ``tests/cases/selector_half_compare.patch`` (mutant below)
     - coders
     - segment of block 26
   * - ``tests/cases/selector_high_one.patch`` (mutant below)
     - predictor
     - block 1 of the prepare case sends plane 1, outside its window
   * - ``tests/cases/selector_upper_less.patch`` (mutant below)
     - predictor
     - block 1 of the prepare case sends plane 0, outside its window (block 2 as well)
   * - ``tests/cases/histogram_late.patch`` (the bins take each beat's counts a cycle later, so the
       predictor reads a block's top bins before its last beat is in)
     - predictor
     - block 1 of the prepare case sends plane 1, outside its window
   * - ``tests/cases/header_used_kept.patch`` (a reset or restart clears the header queue's pointers but
       not its count)
     - framing, reset_clk
     - the header of block 22's precinct after the restart (5 bytes instead of 3), and of block 16's
       after ``rst_n`` (its first byte wrong)

The patches are written against the RTL with the three-step prepare (``da752d3`` of the RTL branch), so
``make bench-cases`` needs ``BENCH_RTL`` at that RTL until it is merged, and the gap and NTB-probe
patches no longer apply to an older ``rtl/``.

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

The runs below are on the RTL at ``da752d3`` of the RTL branch (the selector's three-step prepare and the
predictor's restart fix), from ``make bench`` and the entries of ``make bench-cases`` with ``BENCH_RTL``
at that RTL and the probes bound in.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``test=workload``
     - pass, workload 270 and burst 270 cycles a block
   * - ``test=framing``
     - pass, 45 resume points passed over in the restart sweep
   * - ``test=predictor``
     - pass, with the prepare case
   * - the other nine sign-off runs
     - pass
   * - ``test=stall``, ``test=burst`` and ``make coders``
     - not run on this RTL
   * - the eleven patches and three records files of ``make bench-cases``
     - each gives its miss

The restart sweep prints ``......................s..............c`` followed by ``c`` to the end. A
framing error up to 21 cycles after the tile start finds it neither started nor counted, the one 22
cycles after it finds BUDGET at NTB, those up to 36 cycles after it leave BUDGET there uncounted, and
from 37 cycles on the tile start is counted and charged. On the
RTL before the predictor's fix the sweep was not monotonic. A restart that came while the rate predictor
read the block's last MD words left those reads in flight, because ``read_valid_1`` and ``read_valid_2``
clear on ``rst_n`` alone, so the cost pipeline went on and predicted a dropped block. The cost reads now
carry their own flag, cleared by the restart, and ``tests/cases/restart_cost_read.patch`` undoes that,
which fails the sweep with a trial 15 cycles after the tile start uncounted after one at 14 was counted.

Before the bench's resume rule (see `Restarts`_) the framing run failed on this RTL on every segment of
the sweep from block 25 on. The bench took the n-th ``pkt_restart`` as the n-th resume point, while the
45 trials whose tile start sent nothing gave no ``pkt_restart``, so each segment was checked against an
earlier trial's tile start. The RTL was right in each case. Sign-off was not run on
this RTL, so coverage and the mutant draw are still to come.

With the three-step prepare and the per-candidate charge (commit ``6ef8d06``), the runs give:

.. list-table::
   :header-rows: 1

   * - Coders
     - Workload (cycles per block)
     - Burst (cycles per block)
     - Other runs
   * - 2
     - 270
     - 303
     - not played
   * - 3
     - 270
     - 270
     - ``test=framing`` failed on the bench's old resume mapping, the other ten sign-off runs and
       ``test=burst`` pass
   * - 4
     - 270
     - 270
     - not played

The input loop's extra prepare cycle costs about one cycle a block in the workload run (269 to 270) and
none in the burst case at three coders. Stall, ``make bench-cases`` and coverage were not run on this RTL.

Sign-off's mutant draw needs every run to pass, so it was not run. Eleven hand-made mutants of the
changed lines (a compare flag held at 0, a validity term dropped, a borrow inverted, the restart reset of
the cost-read flag lost) were played through the twelve sign-off runs on commit ``2bf8e77``. Nine are
caught (the lost reset only by the restart sweep), and two survived. The predictor run's prepare case
now kills both (see the table above):

.. list-table::
   :header-rows: 1

   * - Mutant in ``ra_selector``
     - Input that it needs
   * - ``high_one`` held at 0 (B[31:12] exactly one above T[p][31:12] with a borrow from the low bits)
     - B and T[p] across a 4096 boundary less than 4096 apart (B = 0x2005, T[p] = 0x1F00, so
       B - T[p] = 261), and a candidate at plane p longer than that difference whose qualification
       decides the window base
   * - ``upper_less`` held at 0 (B[31:22] below T[p][31:22])
     - A threshold whose bits 31:22 are above B's (T[p] = 0x00500000 and B = 0x003FF000), which needs
       a large TILE_BLOCKS and weight, so that plane p must not qualify

The stall figure is content that the specification lists as open. Six blocks in eight stall the coders,
so each of them costs about 87 cycles beyond the 266 of the coding loop, within the specification's
bound of 139.

The coders run with its MEL blocks and pairs (30 blocks, 0.41 s) passes on the RTL at ``93122df`` and
on the selector with a prepare stage of three registered steps (``544ef1c`` of its branch, through
``BENCH_RTL``), and each of the three mutant patches fails on both. ``make bench`` on the RTL at
``93122df`` passes 11 of the 12 runs, workload at 269 and burst at 270 cycles a block, with the framing
run failing in its restart sweep as above. ``signoff run signoff/lanarkite_ra.toml --only design,bench``
at ``7e49d1e`` gives the same: design passes, bench passes 15 of its 16 items with
``bench_cycles_per_block`` at 270, and the framing run fails. Sign-off draws mutants only once every run
passes, so it has not yet confirmed that the coders run kills the two survivors.

Mutants
-------

In sign-off's mutant draw on the RTL at ``1c242a9`` (the histogram stage included) the mutants item
passes, and it reports one survivor: ``read_pending`` held at 1 in the MD memory's wrapper
(``rtl/ra_sram_256x32.sv``, line 45, instance ``u_rate_predictor.u_md``), so that ``read_data`` takes the
macro's output at every edge rather than only at the edge after a read.

No input can make this mutant change an output, given the kit's model of the macro. The model
(RM_IHPSG13_1P_256x32_c2_bm_bist, over SRAM_1P_behavioral_bm_bist) loads A_DOUT only at an edge with
A_MEN and A_REN high, for a read or for a write-through when A_WEN is high as well. The wrapper drives A_REN
with ``enable & ~write``, which is ``read_enable``, so A_DOUT moves only at the edge of a read and then
holds until the next one. For a read at edge r, both versions load the new A_DOUT into ``read_data`` at
edge r + 1. The mutant loads it again at every later edge until the next read, but A_DOUT is unchanged
by then. ``read_data`` is therefore the same in every cycle after the first read's data arrives. Before
that, the design holds the register's start value and the mutant the model's, both zero in Verilator and
X in a four-state simulation. The predictor's cost reads and the ring's MD reads both take their data from
this register, and neither can tell the two apart. The same holds for the two Lblock memories, which use
the same wrapper. Sign-off keeps the mutant as a survivor because its equivalence proof cuts out
instances, which leaves A_DOUT free.

Because the argument rests on the model, the bench now checks its premise. The fourth probe (see
`Assertions inside the design`_) requires that ``macro_read_data`` has not changed at an edge at which
``read_enable`` was low, in ``u_md`` and in both Lblock memories. The results are below, each from
``scripts/run_bench.sh`` on commit ``50d668b``, with the patch through ``BENCH_PATCH`` where one is named.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - as committed (``make bench``)
     - all twelve
     - pass, workload and burst at 270 cycles a block
   * - ``read_pending <= 1'b1`` (the survivor)
     - all twelve
     - pass, the probe silent, workload and burst at 270
   * - ``tests/cases/sram_write_through.patch`` (``make bench-cases``, narrowed to this entry)
     - predictor
     - fails on the probe at ``u_md``, first at 8,627 ns, where a ring write to MD moves A_DOUT from
       0x00000000 to 0x0000FFFF

``signoff run signoff/lanarkite_ra.toml --only mutants`` on ``50d668b`` (RTL as at ``a882a59``) passes
with 29 of 30 caught in the draw over all modules and 20 of 20 in control logic (two more proved
equivalent), and it still reports the same survivor. That is expected, since no test can kill it. The
survivor stays open in sign-off's list and is answered here by the argument and the probe. The probe is not
part of the sign-off bench, and CI does not run it (see `Assertions inside the design`_). It checks the
kit's model and not the macro itself. The capture enable keeps ``read_data`` right even if the macro's
A_DOUT moved on a write or an idle cycle.

The whole of ``make bench-cases`` on ``b4a8f57`` (the thirteen patches and three records files) gives each
entry's expected miss, and so does the whole of it with the records of `Headers waiting in HB`_, where
``header_used_kept.patch`` has an entry for each of its two runs. The sign-off draws of G14 and G15 report the same single survivor.

Two mutants of the RTL survived the sign-off bench. Both are now caught by the coders run, which sign-off
already plays, so the list in ``design.json`` keeps its twelve runs.

The first holds bit 247 of ``storage`` in coder 0's ``ra_mel_buffer`` at 0, which is bit 7 of MEL byte 30.
Only a stream of at least 31 bytes writes that byte. The longest MEL stream is 33 bytes, and blocks of 16
by 15 quads reach only 30 (see the specification, MEL buffer), so the block must be a full 32x32 one with a
stream close to the bound, and no run had one. The coders run now has three such blocks, generated by
``long_mel_samples()``. Quads on every third diagonal (qr + qc a multiple of 3) are significant, apart from
quad 0, and quad 5 is added. This gives a stream of 32 bytes with byte 30 at 0x92 at planes 0 to 2, and a
class weight makes plane 0, 1 and 2 win in turn, so coder 0, 1 and 2 each send one. On the mutant the
segment of block 19 ends its MEL part in 0x12 and fails against the model. The patch in
``tests/cases/mel_byte30_bit7.patch`` gives the buffer a parameter for the stuck bit, set in coder 0
alone. With the bit stuck in coder 1 or 2 instead, the run fails on block 20 or 21.

The second inverts the condition that moves a free half to coding in ``ra_selector``
(``start && prepared_assigned[k] && prepared_half[k] == 1'(h)``), which the mutant drawing does for one
coder k and one half h. That half then turns to coding in every cycle without a start into it, so coder k
keeps one usable half, and having the fewest free halves it codes the coarsest plane of each window.
Once it wins, the false half is held for good, because no segment is ever sent from it. The outputs stay
legal under the sit-out rule, since a block that finds coder k without a free half only leaves out its
finest plane. The exact runs never showed it, because each of their blocks waited for a quiet output, by
which time coder k's one half was free again.

The coders run now ends with four pairs. The first block of a pair wins with about 1.5 KB at plane 2, 1,
0 and 2 in turn, so its half is still sending when the second block, sent at once, starts. The second
block's finest plane wins. On the mutant the second block of each pair after a win of the coarsest plane
is coded at planes 1 and 2 alone and sends plane 1, so the stream differs from the model's and SITOUTS
reads 2. The committed patch (``tests/cases/selector_free_half.patch``) inverts the condition for coder 2's
half 1.

Since the list does not say which part of the condition is inverted, the comparison
``prepared_half[k] == 1'(h)`` turned into ``!=`` for one coder and half was tried as well. Then a coder
started in half h leaves that half free, and its next block may overwrite a segment that is still being
sent. The pairs whose first block wins at plane 0 or 1 catch this for coders 0 and 1, whose segments the
following block overwrites from the VLC end of the half. ``tests/cases/selector_half_compare.patch`` does
this for coder 0's half 0 and fails on block 26. The results for every coder and half are below, each
from the coders run built with the mutant in place (``scripts/run_bench.sh`` with a patch).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Coders run before the new blocks
     - Coders run now
   * - MEL bit 247 stuck at 0, coder 0
     - pass (survives)
     - fails on block 19
   * - MEL bit 247 stuck at 0, coder 1 or 2
     - not run
     - fails on block 20 or 21
   * - condition inverted, coder 2 half 1
     - pass (survives)
     - SITOUTS 2, stream differs from word 6384
   * - condition inverted, the other five coders and halves
     - not run
     - same misses as coder 2 half 1
   * - ``==`` to ``!=``, coder 0 half 0
     - not run
     - segment of block 26 overwritten
   * - ``==`` to ``!=``, coder 1 half 0 and coder 2 half 0
     - not run
     - stream differs from the model's, and the coder's own assertion on a read of the half being
       written fires
   * - ``==`` to ``!=``, coder 0 half 1, coder 1 half 1 and coder 2 half 1
     - not run
     - SITOUTS 2, stream differs

The mutants were not drawn by sign-off here, so whether the drawing places them as above is not checked
until the next sign-off run reports its survivors.

The three-step prepare of the selector brought two more survivors among the hand-made mutants of its
changed lines, both in prepare step 2. One holds ``high_one`` at 0, the flag for the budget's bits 31:12
exactly one above T[p]'s. It matters only when B - T[p] is below 4096 across a 4096 boundary and the
charge of the block before decides whether plane p of the next block qualifies, which needs a block that
starts at that selection. The other holds ``upper_less`` at 0. It matters only when T[p] reaches a bit
of 22 or above that B lacks, which needs a product r * weight of at least 16389 and so a TILE_BLOCKS of
at least 65. No run had either. The prepare case (see `Prepare case`_) now kills both in the predictor
run, so the list in ``design.json`` keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Predictor run before the prepare case
     - Predictor run now
   * - ``high_one`` held at 0 (``tests/cases/selector_high_one.patch``)
     - pass (survives)
     - block 1 of the prepare case sends plane 1 instead of 2, the stream differs from word 177
   * - ``upper_less`` held at 0 (``tests/cases/selector_upper_less.patch``)
     - pass (survives)
     - blocks 1 and 2 of the prepare case send plane 0 instead of 2 and 1

Revision C
----------

Revision C (``lanarkite_ra_c``) adds the early drop of the specification ("Early drop in revision C").
Its bench is this testbench with ``eco/bench_c.patch``, which make applies after ``eco/rtl_c.patch`` to a
copy of ``rtl/`` and ``tb/`` in C's build folder, so ``tb/`` stays as released. ``design_c.json`` names
that copy and keeps the twelve sign-off runs of ``design.json``.

Expectation
~~~~~~~~~~~

The model takes the rule as an option, ``revision="C"`` of ``select()``, with A's behaviour the default.
Each candidate keeps the stuffed bytes counted after every quad (MagSgn in whole 64-bit words), from
which ``backlog`` gives b_k and b_end and ``behind`` says whether the candidate falls behind. The model
needs no cycles for this. ``model/gen_cases.py`` writes C's expectation beside A's only where the early
drop changes it, in a file with ``_c`` before the extension (``blocks_c.hex``, ``stream3_c.hex``,
``meta_c.hex``), and bit 29 of a candidate's first record word marks a candidate that falls behind. The
patched bench reads such a file where it exists and A's file otherwise, and ``+expect=a`` makes it read
A's files throughout. The bench applies the top-plane rule itself, from its own window, and notes for
each block the planes that the rule cost it (its finest fit with the rule less its finest fit without).
A block sent empty by the rule is a miss.

Nine cases have no ``_c`` file (burst, budget, ntb, reset_clk, reset_ring, framing, predictor, config and
prepare), so in these runs C's bench expects exactly A's output. In order, gap, stall and top only bit 29
differs, and the selections are A's. Three existing cases change their selections, each on content that
stalls A. In the workload case the dense blocks of tile 5 (blocks 80 to 94, even) go from plane 0 to plane
2, which is dense as well. In the edges case the 2048- and 2049-byte blocks (14 and 15) go to plane 2, and
in the coders case blocks 0, 1, 7 and 8 go to plane 2, so coder 2 sends them.

``make -C model check`` also decodes C's streams at 2 to 4 coders and checks the rule in every case: an
early drop lies below the window's top plane and over 16 bytes, C never sends a finer plane than A at the
same budget, and a block is sent empty only when its top plane does not fit. That check was seen to fail
on a model rule that drops the top plane as well, in every case where a top plane that fits falls
behind. The committed ``_c`` files are compared with the generator's, and a ``_c`` file that the
generator does not write fails.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives in revision C's bench
   * - ``test=workload``
     - the workload and burst cases as before, then the stall, dense and tail cases, each after ``rst_n``
       with its own configuration; ``FIGURE cycles_per_block`` is the worst of the five parts
   * - ``test=coders``
     - the coders case, then the top case
   * - ``test=framing``
     - as in revision A, then a framing error on a block's first beat while both input halves are full:
       with ``pkt_ready`` held, 2N + 2 blocks of 8x8 fill every segment half and both input halves, and the
       next beat taken is the first of an 11x3 block with ``coef_last`` (then, in a second pass, the only
       beat of a 1x2 block without it). FRAMING_ERRORS must be one up and CTRL.enable 0 after 50 cycles and
       still after 3000, at most four words of the old stream may leave before ``pkt_restart``, and the
       tile is then sent again and checked against the model
   * - ``test=reset_ring``
     - as in revision A, then an MD_DATA write that waits for the predictor's reads of MD, with
       ``ring_rst_n`` asserted 0.5 + 10t ns after the edge that takes its last word (t = 0 to 64) and held
       4 to 8 cycles. Each attempt then reads MD_ADDR, MD and NTB: every read must be answered, MD must
       hold the new word exactly when MD_ADDR is one up, and RING_DROPS must stay 0. A read with no reply
       is a miss after 400 ring_clk cycles, and the run also misses if no reset met an open write
   * - the other eight sign-off runs
     - as in revision A
   * - ``test=stall``, ``test=dense``, ``test=tail`` (``make dense-c``)
     - one case each, judged against the goal
   * - ``test=lanes`` (``make lanes-c``)
     - the all-lanes case, the specification's residual miss
   * - ``test=burst``
     - as in revision A

The framing and reset_ring steps are the tests of the two RTL defects that revision C mends
(doc/integration.rst, "Known defects of revisions A and B"). With the mends taken out of ``eco/rtl_c.patch``
both runs fail at 2, 3 and 4 coders: FRAMING_ERRORS reads one less than expected and CTRL.enable 1 after 50
and after 3000 cycles, and 50 words of the old stream leave before ``pkt_restart``; the reset sweep leaves
MD_ADDR reads unanswered at 8 of 65 offsets with three coders. ``make bench-cases-c`` repeats both as the
bad inputs ``framing_first_beat_held.patch`` and ``ring_reply_drop_kept.patch``.

No run was merged. Sign-off takes ``bench_cycles_per_block`` from the workload run alone, so the dense
content has to be played there, as the burst case already is, and the top case follows the coders case
in the same way as the prepare case follows the predictor case. The list keeps its twelve runs, and no
check of an existing run was removed. All twelve take about 5 s on the patched RTL.

The new cases, in ``tests/cases/``, use weights of 0, so the window is planes 0 to 2 and the finest
plane wins whenever it fits:

- dense: three blocks in four hold a stretch of 70 to 100 quads at about 10 bytes a quad at plane 0
  alone (one large sample and three of magnitude 1, as in the stall case), starting anywhere up to quad
  144, over a background of about 1 byte a quad.
- lanes: every fourth block starts with 50 quads whose four lanes are all 0x7FFF, the specification's
  example, and the others are about 0.3 KB.
- tail: the last 2 to 12 quads of three blocks in four are dense, some after 10 or 20 quads of about 8
  bytes. Planes 0 or 1 fall behind on the bytes after the last quad, on the last quad, or on one of the
  12 before it, and some plane 0 candidates end with a backlog of exactly 15 or 16 bytes and are kept.
- top: classes with mb = 1 and mb = 2 put planes 0 and 1 at the window's top, in coders 0 and 1, with
  2048-byte candidates whose front and VLC regions share a word, 2049-byte ones, the longest MEL streams
  and 120 quads of 0x7FFF in all lanes. In revision C the coders case no longer sends such blocks from
  coders 0 and 1. The 0x7FFF blocks fill front banks to four words, which no other run of C does.

Assertions
~~~~~~~~~~

``eco/bench_c.patch`` adds four assertions to ``tb/lanarkite_ra_probes.sv``, bound into every
``ra_ht_coder``, so they run in ``scripts/run_bench.sh`` builds and not in sign-off's.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bad input that it was seen to fail on
   * - The write queue's ``drop`` input (``drop_now``) of a half does not rise after the edge that ends
       that half's ``lengths_ready`` cycle, until the next start into the half
     - ``tests/cases/early_drop_after_lengths.patch`` delays the early drop by three cycles, and the tail
       run fails on coders 0 and 1
   * - ``dropped``, loaded at that edge, equals the half's ``drop``
     - ``tests/cases/early_drop_not_reported.patch`` loads ``dropped`` from ``over_length`` alone, and the
       dense run fails on coder 0
   * - A stall request (``queue_nearly_full``) comes only while a half that is coded or not yet written
       is kept and holds the window's top plane (``block_coarsest`` at its start), in the cycle after
       one in which such a half was, or in the first cycle of the drop of a half that was kept: the
       request falls one edge after the drop that ends it
     - ``tests/cases/early_drop_request_kept.patch`` (the request of revisions A and B) fails the workload
       run, ``tests/cases/early_drop_limit_40.patch`` the dense run
   * - ``all_dropped_held``, which withdraws the request, is never 1 while a half that is coded or not
       yet written is kept
     - ``tests/cases/stall_withdrawn_at_start.patch`` lets a start leave the register set, and the
       workload run fails

Bad inputs of revision C
~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-cases-c`` applies C's two patches and then each bad input to the copy, plays its run and
requires its miss. The table also gives what the ports alone show, which is what sign-off's bench sees.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run and miss
     - At the ports alone
   * - ``early_drop_after_lengths.patch``
     - tail: half dropped after its lengths_ready
     - tail and workload fail: segments whose last words were discarded do not match
   * - ``early_drop_not_reported.patch``
     - dense: ``dropped`` 0 while the drop is 1
     - dense and workload fail: a dropped plane 0 is sent and does not match
   * - ``early_drop_coarsest.patch`` (the top plane is dropped early as well)
     - workload: the segment after block 79 does not match block 80 at plane 2
     - workload, coders (the top case) and lanes fail
   * - ``early_drop_limit_40.patch`` (a backlog limit of 40 bytes)
     - dense: stall request with no kept half at the top plane
     - workload fails in its tail part, and the dense run gives 274 cycles a block
   * - ``early_drop_request_kept.patch``
     - workload: stall request with no kept half at the top plane
     - the workload, stall, dense, tail and lanes runs pass, at 270 cycles a block (lanes 275)
   * - ``stall_withdrawn_at_start.patch``
     - workload: stall request withdrawn while a half is kept
     - not played at the ports alone
   * - ``header_used_kept.patch`` (revision A's bad input, on top of C's patches)
     - framing and reset_clk: the header of the first precinct after the restart or ``rst_n`` is wrong, as
       in revision A
     - the same, since the misses are at the ports

The row of ``early_drop_request_kept.patch`` is a weakness. Without the withdrawal each drop costs 1 to
3 stall cycles, but the coding loop (266 cycles) has that much slack under the input loop (269), so no
run shows it at the ports, and a sign-off mutant of ``all_dropped`` would survive. The same holds for the
one cycle by which ``all_dropped_held`` delays the withdrawal: the cycle counts below did not change with
it. Revision A's RTL against C's expectation also fails,
as it must: the dense, coders and workload runs report segments of planes that the model drops by the
dense-content rule.

Four hand-made mutants of the rule's logic were played through the twelve runs at the ports alone.
Removing the clamp of the backlog at 0 fails eleven runs, taking the credit also on the VLC tail word
and leaving out the MEL bytes each fail the workload run. Removing ``!block_start`` from the early drop
passes every run, with the assertions as well. At a start the backlog is over 16 only when the previous
block fell behind, and then its half is already dropped, or it held the top plane, which the term does
not concern, so we take the term as redundant.

Results
~~~~~~~

From ``scripts/run_bench.sh`` with ``design_c.json``, ``eco/rtl_c.patch`` of ``77407e6`` and this bench,
in cycles a block, with planes lost per block where the rule costs any. With the patch that adds
``all_dropped_held``, and again with the one that takes the backlog's next state apart (an exact change,
proved by a yosys SAT miter of the two forms), the cycle counts of revision C were played again (``make
bench-c``, ``dense-c``, ``lanes-c`` and ``coders-c``) and are the same; the planes lost were not read again, since the drops do not
depend on where stalls fall. The row for revision A is its
RTL in the same bench with ``+expect=a`` and A's probe file.

.. list-table::
   :header-rows: 1

   * - RTL and coders
     - Workload
     - Burst
     - Stall
     - Dense
     - Tail
     - Lanes
     - Other runs
   * - C, 3
     - 270
     - 270
     - 270, 0 planes
     - 270, 0.75 planes
     - 270, 1.14 planes
     - 275, 0.50 planes
     - pass
   * - C, 2
     - 270
     - 303
     - 270, 0 planes
     - 269, 0.75 planes
     - 270, 0.62 planes
     - 278, 0.25 planes
     - pass
   * - C, 4
     - 270
     - 270
     - 270, 0 planes
     - 270, 0.75 planes
     - 270, 1.44 planes
     - 273, 0.75 planes
     - budget fails as in A (no tile runs dry), the rest pass
   * - A, 3
     - 270
     - 270
     - 332
     - 301
     - 271
     - 279
     - not played

Every run passes, the exact runs compare C's streams word for word at 2, 3 and 4 coders, and no block is
sent empty by the rule, so the model predicted every selection. The lanes case gives 275 against the
specification's estimate of 276 and stays C's residual miss. The burst figure at two coders is A's open
item. Revision C's stall run sits out more (SITOUTS 39 against 19), since the output falls behind more
often at the faster rate, with no fitting plane left out.

``signoff run --only design,bench,coverage,mutants`` with a configuration that names ``design_c.json``
passes all four: 16 of 16 bench items with ``bench_cycles_per_block`` at 270, lines 99.04% (2379 of 2402)
and branches 98.36% (1139 of 1158) with every new line of the rule covered, and 29 of 30 mutants caught
over all modules and 20 of 20 in control logic (two more proved equivalent). The survivor is A's
``read_pending`` of the MD wrapper (see `Mutants`_). Before the top case held its 0x7FFF blocks, a
second one survived: bit 48 of ``storage[i + 1]`` stuck at 0 in coder 0's first front bank. In revision
C no bank of any run held more than three words, since the blocks that filled them in A (edges and lanes)
now send a plane whose queue stays shorter. The top case's 0x7FFF blocks fill both of coder 0's banks
and coder 1's first bank to four words, and the coders run now kills that mutant. No bank held five
words in any run of A or C that we measured, so a mutant of the move from ``storage[4]`` would survive.

None of the 52 mutants drawn (30 over all modules, 22 in control logic) fell in the rule's own logic, so
the bad inputs and hand-made mutants above carry that part.
The workload part of the workload run measures blocks 4 to 79, and tile 5's dense blocks fall outside
it. The power activity of C's workload run also covers the stall, dense and tail parts, so it is not
A's.

Not covered
-----------

No run drives two runs of four 2 KB blocks parted by one small block (review row L4), a precinct of 192
leaves or a header's encoding time (L5), or a sit-out with mb below the coder count (L8). The prepared
flags of L6 are checked only through their outcomes, and SITOUTS is not checked across a restart (L12),
since the restart sweep has no sit-outs. L10 and L11 are checked by timing and by the model's own search.
