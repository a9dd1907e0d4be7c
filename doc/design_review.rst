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
     - None in this revision, which is built with three coders. A two-coder build misses the throughput:
       290 cycles a block on the workload run and 363 on the burst run. Open.
     - ``test=workload`` with NUM_CODERS = 2 (doc/verification.rst)
   * - C3
     - Four 2 KB blocks followed by six 0.3 KB blocks (mean under 1 KB) build an output backlog, and the
       eighth block of each group stalls: 314 cycles per block.
     - Serious
     - Open. Measured at 279 cycles a block with three coders (the review's estimate was 314), since coders
       that sit out send some blocks at the next plane up.
     - ``test=burst`` (``make burst``, doc/verification.rst)
   * - C4
     - The requirements fix the selection loop at one cycle, and the specification uses three, leaving one
       cycle of the 16-cycle allowance when lengths arrive 12 cycles after the last quad.
     - Moderate
     - Open. The measured block time (269 cycles on the workload run) includes the three cycles.
     - ``test=workload``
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
