Placed timing at the slow corner
================================

Three placements of the full design (NUM_CODERS = 3, about 67,000 cells, outline 2330 by 1800 um) were
timed at the slow corner with scan flops, clock gates, 5% derates and 0.25 ns of setup uncertainty, with
ideal clocks. The target before the clock tree is a worst slack of -0.42 ns or better.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - WNS (ns)
     - Worst path
   * - P1
     - ``0b81ac6``
     - first placement
     - -1.61
     - ``u_selector.half_state`` to ``u_rate_predictor.threshold_high``
   * - P2
     - ``0b81ac6``
     - Kogge-Stone adders in synthesis
     - -0.83
     - ``budget`` to ``u_selector.winner``
   * - P3
     - ``0b81ac6`` with the predictor fix
     - repair_timing at placement
     - +0.057
     - met
   * - P4
     - ``ff88df7``
     - both RTL fixes, committed scripts, from a clean build folder
     - -0.00
     - met within 5 ps

P1. The worst paths ran from the selector's half states through ``block_start`` into the predictor's
operand mux and a 12 by 24 multiplier, and ended in a 20-stage ripple carry:

.. code-block:: text

   u_selector.half_state[11]/Q            0.35
   _055491_/Y (sg13g2_nand3_1)            3.19     block_start reaches the operand mux
   _055618_/X (sg13g2_xor2_1)             5.55     carry-save tree
   _056221_/Y (sg13g2_a21oi_1)            9.25     ripple carry, a21oi/o21ai pairs
   u_rate_predictor.threshold_high[22]/D  9.45     required 7.84, slack -1.61

The adders were mapped as ripple chains, so synthesis was given a Kogge-Stone adder map (P2). The
predictor now starts a block's thresholds the cycle after its next-block registers are free, which takes
``block_start`` out of the multiplier's input (commit ``ff88df7``). That costs one cycle of a 24-cycle
computation that has about 250 cycles to spare.

P2. The worst path was then the selector's budget test, a 33-bit borrow from ``budget - length``:

.. code-block:: text

   budget[1]/Q                            0.45
   _057299_/Y (sg13g2_a21oi_1)            4.87     borrow chain
   u_selector.winner[2]/D                 8.67     required 7.84, slack -0.83

A length has at most 14 bits, so the test is now the 14-bit compare with the budget's low bits together
with a check that the budget's upper bits are not all zero (commit ``ff88df7``).

P3 met timing at placement after repair (+0.057 ns), at 58.7% utilization, and P4 repeated it with the
committed scripts from an empty build folder in 16 minutes (58.5%). After the clock tree the worst
setup slack was -0.015 ns and hold +0.031 ns, with clk insertion from 2.102 to 2.657 ns and 0.556 ns of
skew at the slow corner (0.935 to 1.282 ns, 0.347 ns at the fast one). Every SRAM clock pin had a 0.04 ns
edge and an arrival inside the registers' range.
