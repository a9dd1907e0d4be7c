B1: revision B's ECO on G6E
===========================

Revision B takes the hold uncertainty from 40 to 60 ps at both corners and the data transition limit from
1.2 to 0.9 ns, with the clock nets at 0.6 ns as before. Run B1 applies ``flow/eco_b.tcl`` (commit
``54d0652``) to a copy of run G6E's final database (``7_final.odb`` with its fill, RTL ``c0b92cd``) at 4
threads, with B's SDC (``constraints/implementation_b.sdc`` in the flow, ``func_b.sdc`` and
``shift_b.sdc`` at sign-off).

The script extracts A's wires once and scales the result to the slow (+11% RC) and fast (-11% RC)
corners, so that every repair sees both corners on routed wires. With B's SDC, G6E read:

.. code-block:: text

   A, extracted: worst setup slack -0.903 ns, hold -0.010 ns; 1281 pins over the slew, capacitance or fanout limits

The 1,281 pins are mostly data pins between 0.9 and 1.2 ns that A's limit allowed. The hold figure hardly
moves with the extra 20 ps, because G6E's ECO had repaired hold with a 30 ps margin on top of A's 40 ps.

Starts that stopped before the route
------------------------------------

Nine starts stopped before B1, eight of them before the route and one at the end of its first detailed
route. Each stop, and the change that followed it:

.. list-table::
   :header-rows: 1

   * - Stop
     - Tool's line
     - Change
   * - reading the violation counts
     - ``Signal 11 received ... sta::CheckFanouts::check``
     - counts taken from ``report_check_types`` into a report per step, not from
       ``sta::max_fanout_violation_count``
   * - hold repair, with flops and macros ``dont_touch``
     - ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_input_buffer.capture_data\[14\]$_DFF_P_/Q'``
     - no ``dont_touch`` on cells: the masters of flops, clock gates, macros and tree buffers are restored
       after each step instead
   * - repair_design after the hold repair (five starts)
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18800/X' and net 'net18800'
       ... found route to 1 pins, expected 5``
     - repair_design runs before the hold repair. Neither starting the incremental global route after the
       repairs, nor placement estimates as the parasitics source, changed the stop, and
       ``estimate_parasitics -placement`` ahead of the SPEF gave ``[ERROR EST-0104] inconsistent parasitics
       state`` in the hold repair. With the same SPEF, repair_design alone ran through (515 slew
       violations, 304 cells resized, 150 buffers)
   * - marking the touched nets for the incremental route
     - ``[ERROR ODB-0372] Attempt to disconnect iterm ...macro_read_data0\[53\]$_DFFE_PP_/CLK of dont_touch
       net clknet_5_19__leaf_gen_coder\[0\].u_coder.segment_clk``
     - a kept cell's nets count as touched only where a pin changed net, so a flop with a hold buffer at its
       data pin keeps its clock wire. flow/eco.tcl rerouted every net of such a flop
   * - end of the first detailed route, 24 nets open
     - ``Error: net23668 1 pin not visited #guides = 118`` and ``[ERROR DRT-0206] checkConnectivity error.``
     - a cell sent back to its old master and place also gets its old orientation back. Legalization had
       flipped 58 of them (``place23668 R0 -> MX``), which moved their pins off wires that were kept

Repairs
-------

The repairs of the start that was routed, in their order, with the worst slack on A's extraction and
placement estimates for the changed nets:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Setup (ns)
     - Hold (ns)
     - Pins over limits
   * - A (G6E), B's SDC
     -
     - -0.903
     - -0.010
     - 1,281
   * - repair_design, 10% margin
     - 515 slew and 26 fanout violations; 304 cells resized, 150 buffers; 36 resized frozen cells restored,
       153 resized cells that no longer fitted sent back
     - -0.604
     - -0.227
     - 199
   * - hold repair, 30 ps margin
     - 49 endpoints, 5 hold buffers; 4 cells sent back
     - -0.604
     - +0.030
     - 199
   * - setup repair, sizing and buffering
     - 87 endpoints; 39 resized, 15 buffers, 45 pin swaps; 20 cells sent back
     - -0.029
     - +0.030
     - 194

The ECO changed 330 of A's 95,791 instances (0.34%, allowance 4%): 210 cells added and 120 resized, none
removed. 765 nets were touched and 553 wires removed for the incremental route.

Electrical repair comes ahead of the hold repair here, against the order planned for B (hold, then slew
and capacitance on the result), because of the RSZ-0074 stop above. The 5 hold buffers are therefore not
checked by a later repair_design, and the 199 pins left over the limits include any that they drive.

Route and finish
----------------

The detailed route of the touched nets began at 4,716 violations after its first pass and reached 24 by
pass 21, where it stayed to pass 60. All 24 are shorts of one net, ``u_selector.prepared_ntb[5]``, against
the VDD and VSS straps on Metal5. ``check_antennas`` then found 8 nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24.
   Viol/Layer      Metal5
   Short               24
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 8 net violations.

The first detailed route took 1 h 35 min at 4 threads (pin access 12.5 min, then passes of 11 min at
first and up to 17 min in the last stubborn-tile passes). The ECO was stopped there, before its antenna
rounds, for time: ``6_eco_1.odb`` (the route before the rounds) became B's ``6_eco.odb``, and
``make gds-b`` wrote B's final database, netlist and GDS. Each antenna round costs another detailed route
of about 40 minutes at 4 threads.

Sign-off
--------

``signoff run signoff/lanarkite_ra_b.toml --only`` with every check but drc, at ``-j 4``, took 49 minutes
(``runs/b1_signoff.txt``): 21 checks pass, among them frozen, equiv, gatesim, crossings, placement, grid,
power and ir (0.060% drop, 120.6 mW), and rtl, routing, antenna, lvs, parasitics, slack, clocks,
electrical and record fail. The reports show B's targets applied: the hold paths carry 0.0600 of clock uncertainty
(``timing/func/fast_1p32V_m40C/hold.rpt``), the effective SDC has ``set_clock_uncertainty -hold 0.060000``
and ``set_max_transition 0.900000``, and the slew items are judged against 0.9 ns. The ``[frozen]`` table
passed all five of its entries (logic, clock_tree, pins, outline, placement), so no cell of A moved.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 980 s
   FAIL  routing      3 of 6 items passed, 2174 s
           fail opens: 210 of 94080 signal nets open: net46806 (place23277/A on Metal1 at 1387.682 867.715 um does not reach _053895_/A), ...
   FAIL  slack        21 of 30 items passed, 1355 s
           fail setup/func/slow_1p08V_125C: -0.31722 ns (at least 0), u_packet_builder.u_output_sequencer.stage_coder[4]$_DFF_P_/Q to u_packet_builder.u_output_sequencer.chunk_data[171]$_DFFE_PP_/D; 42 of 24211 endpoints miss, by 3.142 ns in all
           fail hold/func/fast_1p32V_m40C: -0.11843 ns (at least 0), gen_coder[0].u_coder.in_data[30]$_DFF_P_/Q to gen_coder[0].u_coder.macro_read_data0[56]$_DFFE_PP_/SCD; 7 of 24206 endpoints miss, by 0.3532 ns in all

The 210 open nets are every net of the ECO's new buffers. The incremental global route had been started
after the repairs (one of the changes made for RSZ-0074 above), and it routed only the nets that it knew
when it started, so the new buffers' nets got neither a guide nor a wire. The script now starts it ahead
of the repairs again, as flow/eco.tcl does. A run of the corrected script up to the incremental route
(same repairs, 765 nets touched) left no signal net without a wire or a guide; the full run is the next
step. The open nets also explain part of the timing: they carry no parasitics, so the paths through them
are timed too fast, and the setup and slew figures below are not the ECO's final word.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (G6E), A's SDC
     - B1, B's SDC
   * - func setup, slow
     - -0.792 ns, 113 endpoints (clock-gate enables)
     - -0.317 ns, 42 endpoints (output sequencer)
   * - func hold, fast
     - -0.010 ns, 3 endpoints
     - -0.118 ns, 7 endpoints (a scan input behind the ECO's buffer ``wire46900``)
   * - func output hold, fast
     - -0.032 ns (``ring_out_data[9]``)
     - -0.045 ns, 2 endpoints
   * - shift hold, fast
     - -0.366 ns, 35 endpoints (``rst_n``)
     - -0.384 ns, 66 endpoints (``rst_n``)
   * - Slew misses at slow / worst
     - 345 over 1.2 ns / 3.085 ns
     - 685 over 0.9 ns / 2.635 ns (IB1's ``A_DIN[46]``)
   * - Capacitance misses at slow
     - 7, worst 468.9 fF
     - 1, 303.7 fF
   * - Antenna nets
     - 2
     - 8 (no antenna round)
   * - Routing, LVS
     - pass, pass
     - 210 open nets and 24 shorts of one net; lvs finds the same 210 opens and that net shorting VDD to
       VSS
   * - Clock slew at typical (limit 150 ps)
     - 561.6 ps, 12 pins
     - 558.9 ps, 12 pins
   * - clk port skew, slow (limit 0.5 ns)
     - 1.096 ns
     - 1.093 ns
   * - Instances changed against A
     -
     - 330 of 95,791 (0.34%): 210 added, 120 resized
   * - Hold cells (own check, under 10%)
     - 2.11% of cell area
     - 2.14%
   * - clk insertion, slow (own check, 3.0 ns)
     - 2.158 to 3.884 ns
     - 2.155 to 3.817 ns

A's figures are from runs/third_full_pass.rst. The A column counts slew against 1.2 ns and hold with 40 ps
of uncertainty, the B column against 0.9 ns and with 60 ps, so B's figures include the tighter targets
themselves.

Own checks on B1's final database: ``scripts/eco_b_checks.tcl`` passes the ECO share (0.34%) and the
hold-cell share (2.14%, 2,154 delay cells and hold buffers) and fails the clock targets as A does (clk
skew 1.662 ns slow and 1.278 ns fast, ring_clk skew 1.458 and 1.181 ns), since B keeps A's tree. The
scan shift simulation passes on all 8 chains of B1's database. The bad inputs fail their checks on B1's
database: ``eco_b_over_allowance.tcl`` (4,324 of 95,791, over 4%), ``eco_b_hold_heavy.tcl`` (12.6% of
cell area), and ``clock_targets_late_sram.tcl``.

Views: ``make views`` on the G6E copy wrote A's LEF, slow and fast Liberty and both mode SDCs
byte-identical to those of G6E's own views folder, added the slow and fast SPEF, and wrote the typical
Liberty, which G6E's folder lacked. ``make views-b`` wrote B1's set, whose abstract LEF equals A's, and
``make handoff`` put each revision's GDS, netlist and B's script beside them.

Not run or not finished: drc (the deck takes over two hours), the ECO's antenna rounds, and a second
start of the corrected script through its route. The hold-after-design order, the open nets and the
shorted net are in ``signoff/pending`` under ``lanarkite_ra_b``. Picture: ``runs/b1_layout.png`` (B1's
final DEF).

What B1 leaves, and the next step for each:

- Run the corrected script through its route and antenna rounds. The 210 open nets should go, and with
  them the parasitics misses and part of the slew and setup figures.
- The shorted net ``u_selector.prepared_ntb[5]`` wants its wire removed and routed again, which an
  antenna round would do.
- The hold miss at ``macro_read_data0[56]/SCD`` comes from a buffer that repair_design put on a net with
  a scan load, timed by the hold repair on placement estimates; a hold repair on the routed result
  (a second round, as A's ``ECO_INPUT``) would see it.
- 36 of repair_design's resizes fell on frozen cells and 177 resized cells no longer fitted in place.
  Both went back to A's masters, so their nets keep A's slew. A buffer in front of each of those loads
  is the way within the frozen placement.
- The clock figures are A's tree, which B may not change.
