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
       long ``pkt_ready`` stalls; prints ``FIGURE cycles_per_block`` and gives the power activity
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
   * - ``test=burst`` (``make burst``, outside the sign-off bench)
     - groups of four 2 KB blocks and six 0.3 KB blocks (mean 982 bytes), eight groups; prints
       ``FIGURE cycles_per_block`` and fails above 272

Results
-------

All figures are from ``signoff run signoff/lanarkite_ra.toml --only bench,coverage,mutants`` at commit
``7dd8965``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 10 runs pass, about 5 s of simulation together
   * - cycles_per_block
     - 269 (limit 272)
   * - coverage
     - pass (90% of lines and branches required)
   * - mutants, full draw
     - 27 of 30 caught (26 required)
   * - mutants, control draw
     - 20 of 20 caught, one more proved equivalent by the tool

The burst run and a two-coder build are run on their own, outside the sign-off bench (commit of this
section, Verilator, ``make burst`` and ``NUM_CODERS=2 BENCH_RUNS=+test=workload scripts/run_bench.sh``).
Every output matches the model in both, and both miss the throughput limit, as design review rows C2 and
C3 predicted:

.. list-table::
   :header-rows: 1

   * - Run
     - Coders
     - Cycles per block (limit 272)
   * - ``test=workload``
     - 3
     - 269
   * - ``test=burst``
     - 3
     - 279 (groups 277 to 278); coders sat out 48 times, so the delivered mean was 882 bytes
   * - ``test=workload``
     - 2
     - 290
   * - ``test=burst``
     - 2
     - 363

``tests/cases/burst/blocks_wrong_crc.hex`` is the burst case's expected output with every candidate CRC of
block 24 inverted. Run with ``+records=blocks_wrong_crc.hex``, the bench reports the segment of block 24 as
a miss, which shows that the burst run checks its outputs.

Three mutants of the full draw survive, and none of them can change an output:

- ``ra_selector.sv``, ``coding_active`` stuck at 1 in ``results_complete``. It differs only while no coder
  is assigned, which happens only between a reset or restart and the first block start, and then
  ``share_valid`` is 0 too, so ``evaluated`` cannot change.
- ``ra_sram_256x32.sv`` (MD), ``read_pending`` stuck at 1. The capture register then loads every cycle, but
  the macro changes its output only on a read and the wrapper never reads and writes at once, so it
  reloads the same value.
- ``ra_mel_buffer.sv``, byte 37 of coder 0's MEL buffer. A block's MEL stream is at most 257 bits, 35 bytes
  with stuffing, so byte 37 is never written or read. The bound was confirmed by an exhaustive search over
  significance patterns.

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
