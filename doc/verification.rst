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
     - ring writes to NTB swept cycle by cycle around the selection, a tile boundary with a nearly empty
       budget
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-traffic and short pulses around an MD_DATA access, then a transfer and a ring
       access in the first cycle after the reset
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone in mid-reply, then a request in the first ring cycle after it
   * - ``test=framing``
     - ``coef_last`` early, late and missing, discard to the first block of a tile, ``pkt_restart``
   * - ``test=coders``
     - 2048-byte candidates whose front and VLC regions share a word in every coder, long VLC words with
       0xFF bytes, MEL states 9 to 12, stuffer flushes
   * - ``test=predictor``
     - length-model rows with the top bits set, budgets just above and below a threshold
   * - ``test=burst`` (``make burst``, not a sign-off run)
     - the burst case alone: groups of four 2 KB blocks and six 0.3 KB blocks (mean 982 bytes), eight
       groups

Throughput
----------

Sign-off takes ``FIGURE cycles_per_block`` from the workload run alone, and the locked goal (272) judges
it. So the workload run measures two sequences. It plays the workload case and measures blocks 4 to 79,
then resets the block with ``rst_n``, writes the burst case's configuration, plays the eight burst groups
and measures blocks 10 to 69. Each part prints ``NOTE workload cycles_per_block N`` or
``NOTE burst cycles_per_block N``, and the FIGURE line gives the larger of the two.

The bench itself never fails a run on throughput, because sign-off records no figure from a failed run.
``scripts/run_bench.sh`` reads the goal from ``signoff/lanarkite_ra.limits.toml`` and marks every part
that is over it, so ``make bench``, ``make burst`` and ``make coders`` fail while a part misses the goal.
Note that the power activity of the workload run now also covers the reset and the burst groups.

Assertions inside the design
----------------------------

Two assertions back the reasoning for the surviving mutants below. They live in
``tb/lanarkite_ra_probes.sv``, which ``scripts/run_bench.sh`` binds into ``lanarkite_ra`` with the
design's own NUM_CODERS, so every coder is watched at 2 to 4 coders. Every run of ``make bench``,
``make burst`` and ``make coders`` carries them.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bad input that it was seen to fail on
   * - ``dut.u_selector.share_valid`` is low in every cycle in which
       ``dut.u_selector.current_assigned`` is 0
     - ``tests/cases/probe_share_valid.patch`` ties u_selector's ``share_valid`` input to 1, and the
       workload run fails at the first clock edge
   * - ``write_index`` of ``dut.gen_coder[k].u_coder.u_mel_buffer`` is below 35 on every ``write``, for
       every coder k
     - ``tests/cases/probe_mel_index.patch`` writes every MEL byte 34 places on, and the workload run
       fails on coder 2's second MEL byte (index 35), before the RTL's own bound of 40 is reached

``make bench-cases`` applies each patch to a copy of the RTL in the build folder, runs the workload and
requires the assertion's own miss. It also requires the miss on block 24 with
``tests/cases/burst/blocks_wrong_crc.hex``.

The sign-off bench does not carry these assertions, and CI does not run them. Sign-off forbids a bench
that reaches inside the design, and it runs the bench on netlists and on the flattened design of each
mutant, where these instance paths do not exist. The assertions name ``current_assigned`` and the
``gen_coder`` and ``u_mel_buffer`` instances, so a change of those names in the RTL breaks the build
of ``make bench`` until the probe file follows.

Coder counts
------------

``make coders`` builds the bench at NUM_CODERS = 2, 3 and 4, each in its own folder, and runs the
workload run. The figures below are from commit ``46692f6``, with all ten runs also played at each count
(``NUM_CODERS=N scripts/run_bench.sh``).

.. list-table::
   :header-rows: 1

   * - Coders
     - Workload (cycles per block)
     - Burst (cycles per block)
     - Other runs
   * - 2
     - 290
     - 363
     - all pass
   * - 3
     - 269
     - 279 (groups 277 to 278), 48 planes sat out, so the delivered mean was 882 bytes
     - all pass
   * - 4
     - 269
     - 269
     - ``test=budget`` fails: no tile runs out of budget at its end

Every output matches the model at every count. The misses at two and three coders are the ones that
design review rows C2 and C3 predicted. With four coders the window reaches one plane coarser, which
always fits in the budget case, so that case (built for three coders) no longer drives a tile dry. That
is a gap in the stimulus, not an output fault.

Results
-------

All figures are from ``signoff run signoff/lanarkite_ra.toml --only lock,design,bench,coverage,mutants``
at commit ``46692f6``, and the goal from ``--only bench,goals``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 10 runs pass, 1.8 s of simulation together
   * - cycles_per_block
     - 279 against the goal of 272 (workload 269, burst 279), a miss
   * - coverage
     - pass, 99.1% of lines and 98.4% of branches (90% required)
   * - mutants, full draw
     - 28 of 30 caught (26 required), one more set aside by the tool
   * - mutants, control draw
     - 20 of 20 caught, one more proved equivalent by the tool

Two mutants of the full draw survive, and none of them can change an output:

- ``ra_selector.sv``, ``coding_active`` stuck at 1 in ``results_complete``. It differs only while no coder
  is assigned, which happens only between a reset or restart and the first block start, and then
  ``share_valid`` is 0 too, so ``evaluated`` cannot change. The share_valid assertion checks that premise.
- ``ra_mel_buffer.sv``, byte 37 of coder 0's MEL buffer. A block's MEL stream is at most 257 bits, 35 bytes
  with stuffing, so byte 37 is never written or read. The bound was confirmed by an exhaustive search over
  significance patterns, and the MEL index assertion checks it in every run.

The MD wrapper's ``read_pending`` stuck at 1, a survivor before, is now set aside by the tool as a change
of a RAM's idle pins alone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Bad input that it was seen to fail on
   * - ``scripts/scan_shift_sim``
     - shifts a pattern through all 8 chains of the newest database with chains, in shift mode at 25 MHz
     - ``tests/cases/scan_chain_cut.tcl``, ``tests/cases/scan_chain_swap.tcl``
   * - ``scripts/reset_x_sim``
     - four-state RTL simulation in Icarus, no control output unknown after reset
     - ``tests/cases/reset_x_pkt_valid.patch``
   * - ``scripts/clock_targets.tcl``
     - clock insertion delay and skew at both corners over registers and macro clock pins, utilization,
       hold-cell share, ECO footprint
     - ``tests/cases/clock_targets_late_sram.tcl``
   * - ``scripts/eco_b_checks.tcl``
     - revision B against A's final database: cells added, removed and resized at most 4% of A's
       instances, hold cells under 10% of cell area, clock insertion delay and skew at both corners (through
       ``scripts/clock_targets.tcl``)
     - ``tests/cases/eco_b_over_allowance.tcl`` (4,000 cells resized, 4.18%),
       ``tests/cases/eco_b_hold_heavy.tcl`` (12,044 delay cells, 12.59%),
       ``tests/cases/clock_targets_late_sram.tcl``
   * - ``scripts/check_floorplan.tcl``
     - utilization, column density, pin edges, macro orientation, chains and their balance, routing and
       supply layers of the placed database
     - ``tests/cases/floorplan_packet_pins_west.tcl``
   * - ``scripts/macro_edge_drc.py``
     - the kit's DRC deck on each pair of coder SRAMs that face each other in column C, placed as in the
       floorplan database, with no marker within 5 um of the facing edges that the macro alone does not have
     - ``tests/cases/macro_edge_abutted.tcl``

Gate-level simulation, equivalence and the layout checks are part of the whole sign-off run, whose
results are in the run records under ``runs/``.
