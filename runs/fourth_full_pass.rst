Fourth full pass: G7 and G7R
============================

G7 is the first full run with the region clock structure, the 20 um gaps between coder SRAMs, the
synthesis that keeps every RTL register, the shift-mode hold repair after the tree and after the global
route, and the reordered ECO. G7R is G7's detailed route taken straight to GDS, without the ECO stage, so
that drc and the other sign-off checks could start while the ECO ran.

G7 ran with 8 flow threads. Synthesis to the first global route came from ``make eco`` at commit
``70798a6`` (the tree with a copy of each clock gate in every region). A chain of the stage commands
then ran the balance on the first global route (``flow/route_balance.tcl`` at ``ba6e42c``), the repair on
global-route wires, the shift-mode hold repair, the detailed route, the ECO (``flow/eco.tcl`` at
``9186263``) and the finishing step (``flow/finish.tcl`` at ``3467f87``), because stops had to be mended
in between and make would have started the tree again. The flow at the head of this record's commit runs
the same commands; it no longer has the placement step that gave the clock-gate enable cones their own
drivers, which found no net in G7.

Stops and mends
---------------

- The first tree of G7 (``346ec46``) gave clk up to 3.15 ns on the first global route: the input buffer's
  gated net ran round IB0 and IB1 to six regions. Each region now gets a copy of the gate
  (runs/clock_structure.rst). The tree, shift repair and first route were run again.
- The balance on the global route stopped repair_design and then repair_timing with "EST-0104
  inconsistent parasitics state" once its rounds had routed their pads incrementally in the repair's own
  session. It became a session of its own between the first route and the repair.
- The ECO's electrical repair after the hold repair stopped with RSZ-0074 ("found route to 1 pins,
  expected 2") on a net that the hold repair had changed, and left 98 pins over the slew limit. The ECO
  was started again with an electrical repair of the routed wires first as well.
- The first sign-off of G7R stopped in every check that reads the netlist: the tree's taps, root and pads
  had output nets named like themselves, which Verilog cannot hold ("Cannot add cell
  clock_pad_clock_entry_clk_channel0_pad1_0 because a signal with the same name was already created").
  The tree now names those nets apart, and the finishing step renames any such net. G7R2 is G7R finished
  again with that step.
- Crossings failed on G7R2: with the new synthesis, ``u_ring_node.request_hold_address`` is no longer
  merged into ``reply_address``, so the held request address is the register that crosses to clk. The
  configuration's qualified crossing names it now.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 67,550 cells, 1.134 mm2 (reports/synth_stat.txt), 11,903 flops
   * - Placement
     - worst setup +0.139 ns on placement estimates; utilization 59.6% (floorplan check)
   * - Clock tree
     - setup +0.188 ns, hold +0.027 ns; 543 hold buffers; shift-mode hold repair 16 buffers
   * - First global route
     - no overflow, 7.37 m of wire; clk 1.779 to 2.177 ns slow, 0.814 to 0.967 ns fast
   * - Balance on the route
     - 10 entries padded in one round; SRAM clock pins needed no pads
   * - Repair on global-route wires
     - setup -2.894 ns at the first route, +0.050 ns after repair, hold +0.030 ns; 218 buffers for slew,
       82 for setup, 28 for hold; shift-mode hold -0.101 ns before, +0.030 ns after
   * - Detailed route
     - 0 violations after 41 min
   * - First ECO round (G7E1)
     - extracted before: setup -0.604 ns, hold -0.069 ns; 127 slew repairs, 53 hold buffers; estimated
       after: setup +0.057 ns, hold +0.050 ns; 622 nets routed again; antenna rounds of 148, 1 and 1
       nets with 316, 13 and 3 diodes, then none

Sign-off
--------

G7R2 ran every check but bench, coverage, mutants and drc on G7's route (``--only``, 47 min), and G7E1 the
whole ``signoff run`` with ``--record`` on the first ECO round's GDS, from a copy of commit ``bd8392d``
(runs/g7e1_signoff.txt).

.. list-table::
   :header-rows: 1

   * - Check
     - G6E (stock tree)
     - G7R2 (route)
     - G7E1 (first ECO)
   * - rtl
     - 1,608 registers unmatched
     - pass
     - pass
   * - crossings
     - pass
     - fail: held request address not listed (now listed)
     - pass
   * - antenna
     - 2 nets
     - 143 nets (no round yet)
     - 0 nets
   * - slack, func setup slow
     - -0.792 ns (113)
     - -1.317 ns (111)
     - -0.843 ns (39)
   * - slack, func hold fast
     - -0.010 ns (3)
     - -0.063 ns (25)
     - -0.142 ns (25)
   * - slack, shift hold fast
     - -0.366 ns (35, rst_n)
     - -0.063 ns (25, as func)
     - -0.142 ns (25, as func)
   * - clocks, port skew
     - 1.096 ns
     - pass
     - pass
   * - clocks, slew at typical
     - 561.6 ps (12 pins)
     - 173.0 ps (1 pin)
     - 173.5 ps (1 pin)
   * - electrical, slew at slow
     - 345 pins
     - 572 pins
     - 310 pins
   * - electrical, fanout
     - pass
     - 9 clock buffers
     - 9 clock buffers
   * - routing, lvs
     - pass
     - pass
     - 4 clock trunk nets open
   * - drc
     - not run (G6F: pass)
     - not run
     - 1 M2.b at (158.88, 344.65) um; 5 M4.d and 5 M5.d on the open trunk nets; none at the coder SRAM
       edges (2 h 5 min)
   * - clk insertion, slow (own)
     - 2.158 to 3.884 ns
     -
     - 1.640 to 2.281 ns
   * - clk skew, slow / fast (own)
     - 1.726 / 1.330 ns
     -
     - 0.641 / 0.398 ns

.. code-block:: text

   FAIL  routing      4 of 7 items passed, 1881 s
           fail opens: 4 of 93141 signal nets open: clock_tap_clk_0_0_net (...), clock_root_clk_net
           (clock_tap_clk_0_0/A on Metal1 at 906.050 1464.545 um does not reach clock_root_clk/X), ...
   FAIL  slack        23 of 31 items passed, 690 s
           fail setup/func/slow_1p08V_125C: -0.84327 ns (at least 0), u_packet_builder.u_output_sequencer.
           stage_coder[4]$_DFF_P_/Q to u_packet_builder.u_output_sequencer.chunk_data[167]$_DFFE_PP_/D;
           39 of 24509 endpoints miss, by 9.491 ns in all

The own checks on G7E1: scan shift passes on all 8 chains, the four-state reset check passes, and the
clock targets pass but for clk skew at the slow corner (0.641 ns).

What the first ECO round left, and the second
---------------------------------------------

- The four open nets are clock trunk nets with the wide rule that the ECO routed again; on G7's route
  they were whole. The ECO now routes every net with a non-default rule again without it.
- Nine root buffers of region trees drive 16 or 32 loads, against Liberty's fanout limit of 8: with
  buffers every 300 um (150 um before the region structure), the tree builder's root drove all of a
  small region's branches. Their loads are now split by location, after the tree and in the ECO. The
  first attempt in the second ECO round also split three trunk taps, whose loads were mostly antenna
  diodes; diodes are no longer counted or moved.
- The electrical repair of the ECO ran only after the hold repair, where it stops on RSZ-0074, and 310
  slew misses stayed. It now also runs first, on the routed wires.
- HB's clock pin arrives 0.10 ns before the earliest register on the extracted wires and sets the skew
  at 0.641 ns; the ECO now pads SRAM clock pins on the extracted wires (HB got one pad).

G7E2 is the second ECO round with these changes (``flow/eco.tcl`` at ``789d449`` and ``flow/clock_balance.tcl``
at ``952d779``), on G7E1's database.

Revision B on G7E1
------------------

``flow/eco_b.tcl`` (commit ``8017897``) was started on G7E1's final database at 4 threads (run B7). Its
detailed route stopped after 48 minutes with "DRT-0206 checkConnectivity error" on
``clock_pin_ring_clk_net``, one of the four clock trunk nets that G7E1 left open. B needs A's final
database without those opens, so it waits for G7E2.

G7E2: the second ECO round
--------------------------

The second round split nine clock root buffers over the fanout limit, padded HB's clock pin once,
routed the clock trunk nets again without the wide rule, repaired 728 nets and needed one antenna round
(10 nets, 19 diodes). Sign-off ran every check but drc, power, ir and the RTL-level ones (``--only``,
from a copy of commit ``00a8cc6``, 30 min), and the own checks on its final database.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 154 s
   FAIL  electrical   7 of 20 items passed, 354 s
           fail slew/func/slow_1p08V_125C: 338 pins over; worst ANTENNA_332/A 3.352 ns (at most 1.2) ...
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout46156/X 517.2 fF (at most 300) ...
   OPEN  slack        23 of 30 items passed, 370 s
           fail setup/func/slow_1p08V_125C: -0.86313 ns (at least 0), u_selector.winner[0]$_SDFF_PP0_/Q to
           u_selector.qualifies[13]$_DFF_P_/D; 22 of 24509 endpoints miss, by 3.685 ns in all
           fail hold/func/fast_1p32V_m40C: -0.17204 ns (at least 0), coef_data[30] to
           u_input_buffer.port_data[30]$_DFF_P_/D; 36 of 24504 endpoints miss, by 2.36 ns in all
   PASS  rtl          6 of 6 items passed, 1138 s
   PASS  clk_insertion_slow_ns 11684 sinks, 1.930 to 2.478 ns (target 3.0 ns)
   PASS  clk_skew_slow_ns (target 0.60 ns)
   PASS  clk_insertion_fast_ns 11684 sinks, 0.872 to 1.253 ns (target 3.0 ns)

The failures of routing, lvs, parasitics and electrical fanout in that run are only the pending rows
that G7E1 had left and G7E2 no longer needs (routing opens and Min_Area, lvs opens, parasitics,
fanout); those rows are gone from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - G7E1
     - G7E2
   * - routing, lvs, parasitics
     - 4 clock trunk nets open
     - pass
   * - antenna
     - 0 nets
     - 0 nets
   * - slack, func setup slow
     - -0.843 ns (39)
     - -0.863 ns (22)
   * - slack, func hold fast
     - -0.142 ns (25)
     - -0.172 ns (36)
   * - electrical, slew at slow
     - 310 pins (worst 1.632 ns)
     - 338 pins (worst 3.352 ns)
   * - electrical, capacitance and fanout
     - 1 pin; 9 clock buffers
     - 2 pins; none
   * - clocks, slew at typical
     - 173.5 ps (1 pin)
     - 173.5 ps (1 pin)
   * - clk insertion and skew, slow (own)
     - 1.640 to 2.281 ns, 0.641 ns
     - 1.930 to 2.478 ns, 0.548 ns
   * - clk skew, fast (own)
     - 0.398 ns
     - 0.381 ns
   * - ring_clk skew, slow / fast (own)
     - 0.057 / 0.071 ns
     - 0.047 / 0.062 ns
   * - scan shift (own)
     - pass
     - pass

G7E2 passes the clock targets at every corner. The second ECO round made the slew misses worse: one
buffer that its repair_design inserted (fanout46156) drives 517 fF, and the repair after the hold repair
stopped on RSZ-0074 before it could mend it. Setup and hold each miss at a few dozen endpoints, on
paths that the ECO's repair on estimated wires had closed (+0.062 ns setup, +0.050 ns hold).

Revision B on G7E2 (run B7)
---------------------------

``flow/eco_b.tcl`` (unchanged since ``8017897``; copy of ``00a8cc6``) ran on G7E2's final database at 6
threads in 57 minutes, then B's finishing step and GDS. It changed 392 of A's 94,676 instances (222
buffers added before its antenna rounds, 255 after, 137 resized, none removed or moved). Sign-off ran
frozen, size, equiv, placement, routing, antenna, parasitics, slack, clocks, electrical, sdc and goals
(runs/b7_signoff.txt), and B's own checks ran on its final database (runs/b7_checks.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - A (G7E2)
     - B (B7)
   * - frozen (logic, clock tree, pins, outline, placement)
     -
     - pass
   * - routing, antenna
     - pass, 0 nets
     - pass, 0 nets
   * - func setup, slow
     - -0.863 ns (22)
     - -0.764 ns (10)
   * - func hold, fast (hold uncertainty 40 / 60 ps)
     - -0.172 ns (36)
     - -0.031 ns (2)
   * - slew misses at slow (limit 1.2 / 0.9 ns)
     - 338
     - 696
   * - clock pins over 150 ps at typical
     - 1
     - 1
   * - ECO share of A's instances (own, at most 4%)
     -
     - 0.41%
   * - hold cells' share of cell area (own, under 10%)
     - 0.74%
     - 0.85%
   * - clk insertion, slow; skew slow / fast (own)
     - 1.930 to 2.478 ns; 0.548 / 0.381 ns
     - 1.932 to 2.525 ns; 0.593 / 0.426 ns

B's hold repair at both corners closed A's coef_data input misses. Its setup and slew misses are A's
paths and wires, which B may buffer and resize but not move.
