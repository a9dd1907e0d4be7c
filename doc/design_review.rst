Design review
=============

The plan was read against the requirements before the RTL was written, by readers who had no part in it,
each working concrete cases through it. A second reading after the specification added rows S1 to S6.
Each row gives the failing case, its severity, the fix now in the specification, and the bench run
(``test=NAME`` of ``tb/lanarkite_ra_tb.sv``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A coder that wins two blocks in a row holds both halves. With 1.5 KB and 0.5 KB blocks alternating,
       all won by the finest plane, the next block waits and the block rate falls to about 320 cycles.
     - Serious
     - Halves and planes are assigned per block. A coder with no free half sits the block out, and the
       coders stall only when fewer than two have a free half.
     - ``test=workload`` (cycles_per_block 269 against 272)
   * - R2
     - MagSgn and VLC share one write port. A dense block fills a short queue and loses a candidate that
       fits, and MEL written last can run into VLC.
     - Serious
     - Dropping depends only on the byte counters (Lm + Le + Lv above 2048). The coders stall a cycle when
       a queue is nearly full, and queues drain into the old half while the next block writes the other.
     - ``test=workload`` (dense runs), ``test=edges`` (2048 bytes kept, 2049 dropped)
   * - R3
     - Subbands end in blocks 16, 24 or 28 wide and 7 rows high. Framing on beat 255 rejects them, and
       padding them codes samples that do not exist.
     - Serious
     - The descriptor carries width and height. A block is ``ceil(W/2) * ceil(H/2)`` beats, and lanes
       outside it are coded as zero.
     - ``test=edges``
   * - R4
     - The window p - 1 to p + 1 is not clamped, so p = 0 codes plane -1 and p = Mb - 1 gives a negative
       zero bit-plane count.
     - Serious
     - The window slides to stay within planes 0 to mb - 1.
     - ``test=edges`` (p* = 0, p* = mb - 1, mb below the coder count)
   * - R5
     - At a precinct's close, its header and the next precinct's first segment race for the output.
     - Serious
     - A precinct's segments leave in block order, then its header, and nothing of the next precinct
       before it.
     - ``test=order``
   * - R6
     - ``rst_n`` alone in mid-block. The upstream block is not reset, so framing is lost for good, stale
       leaves reach a header, and the first block after reset uses reset budgets.
     - Serious
     - After a reset or framing error ``coef_ready`` stays low until enabled, then beats are discarded up
       to the first block of a tile. Every block writes its leaf.
     - ``test=reset_clk``, ``test=framing``
   * - R7
     - ``ring_rst_n`` alone during a reply leaves a request pending on the clk side, and every later read
       returns the previous read's data.
     - Serious
     - Each reset clears the other domain's side of the handshakes, one access is open at a time, and
       replies carry a sequence bit.
     - ``test=reset_ring``, ``test=reset_clk``
   * - R8
     - The budget register has two writers. A ring write on the selection cycle loses the charge or the
       new value.
     - Serious
     - The ring writes only the next-tile budget NTB, which the loop takes at a first-of-tile block.
     - ``test=ntb``
   * - R9
     - A fit test against the whole remaining budget lets the finest plane win early blocks and starves
       the end of the tile.
     - Serious
     - A candidate must also fit the block's share S of the budget.
     - ``test=budget``
   * - R10
     - Narrow channels carry about 130 signals past the macro rows on 99 tracks, column C is too dense,
       and MD sits behind a pinless macro edge.
     - Serious
     - 80 um channels, density cap in column C, MD with its pins facing the predictor. Global routing
       later widened the channels to 120 um and the input and predictor bands to 220 and 160 um.
     - floorplan check (``scripts/check_floorplan.tcl``) and the global-route congestion of each run
   * - R11
     - The timing budget left out scan overhead and derates, HB's read leaves 0.9 ns, SRAM input hold is
       up to 1.4 ns, and the macros' clock tables end below the 0.6 ns clock limit.
     - Serious
     - The budget is restated (6.9 ns for logic), capture registers sit at the macro pins, each macro clock
       pin has its own sharp buffer and a 0.5 ns limit, and hold cells are counted in every run.
     - placed and routed timing at both corners in each run record
   * - S1
     - A precinct above the lowest resolution holds HL, LH and HH blocks under one header. Position bits
       without a band overwrite each other's leaves, and three bands of 16 by 16 need 768 leaves.
     - Serious
     - The position is band (2 bits), row (3) and column (3), 192 leaves at most, with one tag tree per
       band in a single header.
     - ``test=order`` (a precinct of three bands)
   * - S2
     - The live budget is loaded only at a tile's last block, so the first tile after a reset or framing
       error runs on the reset budget.
     - Serious
     - NTB is loaded whenever the block about to start has ``first_of_tile``, from idle too, and that
       block's start plane comes from the same value.
     - ``test=reset_clk``, ``test=framing``, ``test=ntb``
   * - S3
     - When a coder has no free half, assigning the finest plane to the busiest coder loses the coarsest
       candidate, and a block may be sent empty though a plane fits.
     - Serious
     - The finest plane is left out, never the coarsest.
     - ``test=order`` (sit-outs with the output held)
   * - S4
     - After a reset or framing error the assembler holds segments of an abandoned precinct and joins them
       to the next header.
     - Serious
     - ``pkt_restart`` marks the first word afterwards, and the assembler drops segments since the last
       complete header.
     - ``test=reset_clk``, ``test=framing``
   * - S5
     - A large precinct followed by two one-block precincts reuses its state memory before its header is
       encoded.
     - Serious
     - Each state memory is busy from its precinct's close until the header is encoded, and a selection
       that would write a leaf into a busy memory waits.
     - ``test=order`` (state reuse with the output held)
   * - S6
     - An asynchronous reset assertion changes ``coef_ready`` and ``pkt_valid`` at an arbitrary time, at a
       running neighbour's capture edge.
     - Serious
     - Both edges of each reset are synchronized, and the domain is reset synchronously. A reset lasts at
       least 4 cycles with the clock running.
     - ``test=reset_clk`` and the reset crossing check of sign-off

Clock structure
---------------

The region clock structure and the 20 um gaps between coder SRAMs changed the architecture after run G6E,
so the specification's floorplan and clock sections were read again in the same way, against the
requirements alone, with the sink counts of study CK1. Rows C1 to C9 are that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The block is held to the whole 3% of IR drop at its own supply pins, but the chip's straps and bumps
       add their drop to it: a block at 34 mV with 8 mV in the chip gives 3.5% at the cells.
     - Minor
     - None in the block. Its measured drop is about 0.06% per rail, and the integration notes give the
       chip the rest of the budget.
     - sign-off ``ir`` (G6F: 0.054% VDD, 0.063% VSS)
   * - C2
     - With two coders the measured block time is 290 cycles against 272, since a coder holding both halves
       stalls the block.
     - Serious
     - A block starts when one coder has a free half, coded at the window's coarsest plane. Bursts still
       miss with two coders, since four halves hold runs of two 2 KB blocks and the burst case has runs of
       four. The built design has three coders. Open for N = 2 (row L2).
     - ``make coders`` (workload and burst at 2, 3 and 4 coders)
   * - C3
     - Four 2 KB blocks followed by six 0.3 KB blocks (mean under 1 KB) build an output backlog, and the
       eighth block of each group stalls: 314 cycles per block.
     - Serious
     - Blocks start with one free coder, so the six halves of three coders hold the group's runs of four.
       The specification derives the runs that the halves absorb at each coder count.
     - ``test=workload`` (its burst part), ``make coders``
   * - C4
     - The requirements fix the selection loop at one cycle, and the specification uses three, leaving one
       cycle of the 16-cycle allowance when lengths arrive 12 cycles after the last quad.
     - Moderate
     - One loop edge between the coders' length registers and the next block's base, assignment and
       budget. Everything that does not depend on the lengths is prepared ahead, the plane limits and base
       in three registered steps.
     - ``test=workload``, synthesis and the placed timing of the loop
   * - C5
     - The north region of column W held the PS1, HB and PS0 stack, so its tree could put buffers on the
       macros and reach the north strip round HB (about 1,200 um for 360 um).
     - Moderate
     - The header band and the strip above PS0 are regions of their own.
     - run G7, clock tree
   * - C6
     - One buffer after each clock gate drives that gate's entries in up to six regions, about 3.8 mm of
       wire for the input buffer's gate, beyond the transition limit without repeaters.
     - Moderate
     - repair_clock_nets after the tree repeats long clock nets; the stage reports clock slews.
     - run G7, clock tree and sign-off ``clocks``
   * - C7
     - An SRAM clock buffer fed from the input of a leaf buffer whose driver already has 8 loads breaks
       the fanout limit.
     - Moderate
     - The SRAM buffer takes only a leaf buffer whose input net has at most 7 loads.
     - run G7, sign-off ``electrical`` (fanout)
   * - C8
     - The netlist has about twice the 32,000 cells of the requirements, and the die 1.03 mm2 more than
       the plan's.
     - Minor
     - None. The cell count is the planned size corrected at the first synthesis (64,000 for three coders),
       and the outline was derived from the frozen netlist at 54%.
     - sign-off ``size``
   * - C9
     - PS0 sits in MX at the top of column W, so its pins face the 73 um strip under the north edge and its
       capture bank's paths to the header logic run round HB, about 800 um.
     - Minor
     - None. Those paths met setup in G6E, and the strip above PS0 is a clock region of its own.
     - sign-off ``slack``

Selection loop
--------------

The one-cycle selection loop, the start with one free coder and the sized MEL buffer changed the
architecture again, so the specification's selection, throughput and MEL sections were read once more
against the requirements and the interface alone. Rows L1 to L12 are that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The loop waited for the next block's prepared values, so the last block before an input gap was
       never selected and its header never left. After a reset no share was valid, so the first block
       never started.
     - Serious
     - Selecting block k needs only its own lengths, its share and the leaf. Starting a block needs only
       its prepared values and a free half, and a block starts from idle when none is being coded.
     - ``test=workload`` and ``test=order`` (end of stream), ``test=reset_clk``
   * - L2
     - With two coders, 3 blocks of 2 KB and 6 of 100 bytes in turn give 291.5 cycles a block against
       269 with three coders, although the requirements fix throughput for 2 to 4 coders.
     - Serious
     - None. The specification derives the runs of 2 KB blocks that the halves absorb (2, 4 and 6 for
       two, three and four coders) and keeps the target. Two-coder bursts stay open.
     - ``make coders``
   * - L3
     - A candidate past 2 KB kept writing, so its full queue stalled every coder to the end of the
       block, about 296 cycles a block on dense finer planes.
     - Serious
     - A dropped candidate pushes no more words and stops asking for stalls (139 stall cycles instead of
       187 on a fully dense block). The queue's stall threshold is below the latency back to the coders,
       so a kept candidate of 2,014 bytes in its first 180 quads still stalls 139 cycles, and one of 568
       bytes 36. Dense content can miss the rate. Open.
     - ``test=edges`` (the 2049-byte candidate). No bench run counts stall cycles yet
   * - L4
     - The burst limit held only for runs that find the output idle. Two runs of four 2 KB blocks parted
       by one block of 100 bytes, then 12 blocks of 100 bytes, make starts wait up to 515 cycles with
       three coders, though each run is within the limit.
     - Moderate
     - The general rule: a start waits for the output when, at a selection, the held segments exceed
       2N - 1, with the output's send times from a stated recursion.
     - ``test=workload`` (its burst part)
   * - L5
     - The header's encoding time was not bounded, and the next precinct's segments wait for it.
     - Moderate
     - The encoder takes at most 8 cycles a leaf, 10 a band and 4 a precinct (1,570 cycles for 192
       leaves), which costs 1.8 cycles a block with three coders on 192-block precincts.
     - ``test=order``
   * - L6
     - "Prepared 0 in the cycle after the budget changes" could let a start use a base from the old
       budget, and a stale share could set the fit limit of a one-quad block.
     - Moderate
     - Cycle-exact rules for the share and for the prepared values (next_valid and the budget source
       held over the edges that the prepare steps span). The predictor clears next_valid and share_valid
       at the start edge, and S is valid 2 or 14 cycles after the loop cycle.
     - ``test=budget``, ``test=edges``
   * - L7
     - A base built from the NTB copy lagged the copy by a cycle, so a tile could start with the new NTB
       and a window from the old one.
     - Moderate
     - The base and B' both come from the prepare source register, and a start needs the source
       unchanged over the three edges that the base passes.
     - ``test=ntb``
   * - L8
     - With mb below N, a window of N planes coded a plane at or above mb, giving zbp = -1.
     - Moderate
     - The window has min(N, mb) planes, and SITOUTS counts only planes left out for want of a half.
     - ``test=edges`` (mb below the coder count)
   * - L9
     - mb, weights and TILE_BLOCKS were said to hold still while a block is coded, but the ring can write
       them at any time.
     - Moderate
     - The predictor reads them once per block when it claims its input half, and a write applies from
       the next block that claims one. The RTL already did so.
     - ``test=predictor``
   * - L10
     - The loop path has 17 cells, not 16, so the placed margin is 0.9 ns, not 1.2 ns.
     - Minor
     - Figures corrected.
     - placed timing of the loop
   * - L11
     - The MEL bound of 35 bytes used a lower bound of bits per byte as an upper one. The longest stuffed
       stream is 33 bytes.
     - Minor
     - ``model/mel_bound.py`` searches every pattern with stuffing (257 bits, 33 bytes), and the buffer
       holds 33 bytes.
     - ``make -C model mel-bound``, ``test=coders``
   * - L12
     - The outcome of a restart on a loop edge was not stated for the counters and BUDGET.
     - Minor
     - Nothing is selected or started in the restart cycle. Earlier edges are counted, and BUDGET keeps its
       value.
     - ``test=framing``

Revision C
----------

The early drop of revision C (doc/spec.rst, "Early drop in revision C") changes how candidates are
dropped and when the coders stall. It was read against the requirements and the specification by a
reader who had no part in it, who worked the cases below through the specification and the RTL change,
and ran the coder alone (A's and C's, with the broadcast's hold and with random extra stalls) on
synthetic blocks. Rows E1 to E4 are that reading's findings. Rows E5 to E11 are the cases worked out
before the rule was written, each with the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A kept candidate below the window's top plane still asks for a stall. At plane 1 with quads 65 to
       101 at magnitudes 0x0400 to 0x1FFF the backlog peaks at exactly 16, the candidate is kept, and its
       queue reaches 4 words 10 cycles later, since the level also counts the VLC word being written, a
       front word a cycle before the port takes it, and port cycles lost to partial words. 3 of 2,000
       random blocks, one stall cycle each.
     - Moderate
     - None in revision C. A limit of 12 bytes removed the three but dropped 30% more candidates, and no
       limit is proven. Stated in the specification as open.
     - The review's single-coder simulation only. Not in the project's testbench
   * - E2
     - A candidate on which revision A never stalls is dropped at the block's end. 252 zero quads, then 4
       quads with all lanes at 0x3FFF at plane 0: 47 bytes, A's queue at most 2 words, b_end = 18, so the
       block goes at plane 1. The bytes after the last quad get no credit.
     - Moderate
     - None in revision C (crediting the cycles up to ``lengths_ready`` would remove most). Stated in the
       specification with its frequency.
     - As E1
   * - E3
     - A candidate on which revision A never stalls is dropped in mid-block. 24 quads with all lanes at
       0x07FF at plane 0: 212 bytes, A's queue at most 3 words, backlog 17 at quad 23, so the block goes at
       plane 1. Stall-free blocks reached a backlog of 24, and blocks that stall A started at 18, so no
       byte limit avoids both this and E1.
     - Moderate
     - None. The loss condition is stated in the specification. The testbench's runs that do not stall A
       have no early drop.
     - As E1, and every bench run of revision C that does not stall A (A's output exactly)
   * - E4
     - The specification said ``block_coarsest`` loads at ``coder_start``. A coder that sits out would then
       clear it while the half that it just won still drains, and the half would be discarded.
     - Minor
     - Text: it loads at the coder's own block start, while the coder is assigned, as the RTL does.
     - The bench's assertion that no half's drop rises after its ``lengths_ready``, in the burst run
   * - E5
     - No rule keeps 272 cycles on all content under 1 KB without sending blocks empty. 50 quads with all
       four lanes at 0x7FFF in every fourth block stall every plane of the window.
     - Serious
     - The coarsest coded candidate is never dropped early, so no block is sent empty by the rule. The
       case is revision C's residual miss, in ``signoff/pending``.
     - ``tests/cases/lanes``
   * - E6
     - A drop from the queue's own request comes about 9 cycles after the quads that cause it, so a dense
       stretch in a block's last quads would drop a half after its lengths are latched, and the held
       segment would lose its last words.
     - Serious
     - The drop is decided from byte counts at the counter stage. It rises at the latest at the edge of
       the half's ``lengths_ready``.
     - ``tests/cases/tail`` with the bench's assertion, and the bad input
       ``tests/cases/early_drop_after_lengths.patch``
   * - E7
     - A dropped half's words still count in the stall request until they are discarded, one a cycle, so
       each drop costs 1 to 3 stall cycles (272.3 to 276.3 cycles a block with a dense stretch in every
       block).
     - Moderate
     - The request is withdrawn one edge after the edge at which the drop takes effect, through the
       register ``all_dropped_held``, which a start clears at once.
     - The stall run (``tests/cases/stall``), and the bad input
       ``tests/cases/early_drop_request_kept.patch``
   * - E8
     - The counter stage sums MagSgn bytes of quad k with VLC and MEL bytes of quad k + 1 only when no stall
       falls between them, so a rule on that sum depends on where stalls fall and no model predicts it.
     - Moderate
     - The backlog register adds a quad's VLC and MEL bytes in the cycle before its MagSgn bytes, so it
       covers the same quads in every stream.
     - The model against every bench run of revision C, and the review's runs with random stalls
   * - E9
     - A new term in the queue's ``drop_now`` changes the next state of about 2,300 registers over the
       three coders, about 5,000 cells as an ECO.
     - Moderate
     - The new term enters only the drop flags, the stall request and ``dropped``.
     - The register compare of revision C's ECO (12 registers changed, 24 new)
   * - E10
     - The coarsest coded candidate with K = 2 and K = 1, with N = 2, 3 and 4, mb below the coder count and
       W = 1: a coder on another coder's schedule must be neither dropped nor kept wrongly.
     - Serious
     - The coarsest coded candidate is the window's top plane whatever K is, and each coder keeps its flag
       while it sits out.
     - The review's enumeration of every free-half pattern and mb for N = 2, 3 and 4; the burst and coders
       runs of revision C
   * - E11
     - A reset of either domain, or a restart, in mid-block while a half is dropped early, and the ring's
       budget writes during a drop.
     - Moderate
     - A restart and a reset clear the backlog with the byte counts. The ring domain, NTB and the
       registers are unchanged.
     - The review's single-coder runs (restart and reset at five points, then a start in the first cycle
       after). For the whole design the bench's reset_clk, reset_ring and ntb runs pass on revision C, but
       hold no early drop
