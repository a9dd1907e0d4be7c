Third full pass: G6 to GDS and the whole sign-off
================================================

Run G6 (runs/second_full_pass.rst) had routed the full design with no router violation. This pass took
its converged route (``6_route``, saved as ``6_1_route`` in G6) on to GDS in two ways, both with the
whole ``signoff run``:

- **G6F**: finish, GDS and views straight on the converged route, with no antenna round and no ECO, so
  that one whole sign-off report exists however the ECO fares. Flow ``32cde41``, run from a copy of that
  commit with its own build folder, 8 threads.
- **G6E**: the ECO stage (``flow/eco.tcl``) on the converged route, then finish, GDS, views and
  ``make signoff SIGNOFF_FLAGS=--record``. Flow ``544f97e``, 8 threads, the stages before the ECO reused
  from G6 (their inputs' content is unchanged).

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Commit
   * - The detailed-route stage saves the converged route as ``6_route``; antenna rounds run once, in the
       ECO stage after its incremental route
     - G6's three antenna rounds took about 50 minutes ahead of an ECO whose incremental route breaks the
       rule again on the nets it reroutes
     - ``e10ab57``
   * - The ECO resizes clock drivers whose sinks see over 0.18 ns at the slow corner, and lists the
       clock nets it cannot mend
     - 12 register clock pins over sign-off's 150 ps clock slew at the typical corner (G6)
     - ``e10ab57``
   * - Shift SDC: the 8 ns crossing bounds name the registers of each clock, not the clocks
     - scan_en's 10 ns shift budget alone broke the 8 ns bound at 11,737 scan flops of the other clock
     - ``ccd8569``
   * - ECO: the route is saved before the antenna rounds (``6_eco_1``), and ``repair_antennas`` accepts
       the incremental route's congestion
     - The first ECO stopped in its first antenna round with DRT-0352 and saved nothing
     - ``544f97e``

Clock detours at the macro walls (study GX6)
--------------------------------------------

G6's clock targets failed on routed wires (clk 2.155 to 3.911 ns slow, skew 1.756 ns), and the worst
clock slews sat on nets whose drivers are already the largest tree buffer. The guides of G6's first
global route (``5_1_grt``) show where the delay goes: over all 2,594 clock nets the guides (``scripts/clock_guides.tcl``) are 1.36 times
the half perimeter of their pins, and 37 nets run more than 500 um beyond it. The worst are
``clknet_3_3_0_ring_clk`` (4,392 um of guide for a 704 um half perimeter),
``clknet_5_14__leaf_u_input_buffer.gated_clk`` (3,866 for 689) and ``delaynet_14_clk`` (3,074 for 465).

The routed wire of ``delaynet_14_clk`` in G6's DEF shows why. Its driver sits at (700.8, 839.2) um,
between the input halves IB1 (y 670.9 to 789.6) and IB0 (y 1009.6 to 1128.4), and one sink, the input
buffer's clock gate, at (555.4, 646.4), just below IB1. The wire leaves east on Metal5 at y 890 to
x 1702, comes down on Metal4 at x 1779 to 1807, along the east edge of column C's macro wall, and returns
west on Metal5 at y 482 to x 590: 3,262 um for a 465 um half perimeter. The SRAMs block Metal1 to Metal4,
and the 784 um wide 256x64 macros span column W and column C from edge to edge, so a vertical wire can
only pass in the 200 um W/C channel or at column C's east edge. The congestion map of G6 is hottest
along both (runs/g6_congestion.png).

Study GX6 took G6's clock-tree database and ran the first global route with clock nets allowed on
Metal2 to Metal5 (flow default Metal4 to Metal5), 4 threads, to see whether the detours came from the
clock layers:

.. list-table::
   :header-rows: 1

   * - First global route from G6's clock tree
     - G6 (clocks on Metal4 and Metal5)
     - GX6 (clocks on Metal2 to Metal5)
   * - Overflow
     - 0
     - 0
   * - Wire
     - 7,932,960 um
     - 7,953,818 um
   * - Clock guide length / half perimeter
     - 362,729 / 266,916 um (1.36)
     - 363,941 / 266,916 um (1.36)
   * - Clock nets over 500 um beyond their half perimeter
     - 37
     - 38

The layers are not the cause: the detours come from the floorplan, where macro walls that span their
columns leave two vertical passages for the clock and signal wires of two columns. The answer is in the
floorplan (a vertical gap through each wall, or the tree's buffers kept on their sinks' side of a wall)
and was not tried in this pass. The guide figures come from ``scripts/clock_guides.tcl`` on each
``5_1_grt`` database.

Shift-mode crossing bounds
--------------------------

In G6 every scan flop of one clock missed shift setup by up to 11.73 ns (slow corner, 11,737 endpoints),
from scan_en:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring_node.in_data[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
                             10.0000   12.8692 ^ input external delay
                                       19.2932   data arrival time
                              8.0000    8.0000   max_delay
                                      -11.7302   slack (VIOLATED)

The shift SDC bounded every path from clk to ring_clk by the 8 ns crossing bound, and scan_en, timed
against both shift clocks with its 10 ns budget, is such a path into the other clock's flops: no layout
can meet it. The bounds now name the handshake registers of each clock (``all_registers -clock``), so
that scan_en and rst_n keep the ordinary 40 ns shift relation and their hold checks. On G6F's database,
``signoff run --only sdc,constrained,exceptions,slack`` with the new SDC passed sdc (23 of 23 items),
constrained (19 of 19) and exceptions (3 of 3), and shift setup at every corner. It showed shift hold
from scan_en into the clk flops instead: -0.689 ns slow (38 endpoints), -0.600 ns typical (285),
-0.581 ns fast (1,104). scan_en is timed from ring_clk's mean arrival (1.22 ns slow) as well as clk's
(2.73 ns), and the clk flops take their clock up to 3.9 ns; the flow's own SDC
(``constraints/implementation.sdc``) declares these paths false, so no repair has seen them. They need
delay on scan_en's clk branch, and the implementation SDC needs the same bounds.

The same bounds in ``constraints/func.sdc``, with the two false paths on the test inputs removed from
``constraints/implementation.sdc``, were tried on G6F's final database and not kept. The flow's SDC runs
clk at its functional 8.47 ns, and between it and ring_clk's 40 ns OpenSTA finds no common period
(STA-1010): the scan_en paths into the other domain got a 6,227 ns setup window and, through the
implementation SDC's multicycle hold of 3 on the test inputs, a hold requirement of 96.23 ns
(-93.68 ns slack). The flow needs a shift-mode view of its own for these paths before repair can see the
hold race.

First ECO attempt
-----------------

The first ECO on G6's route (flow ``e10ab57``) ran as follows, from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extraction of the routed wires, one process corner
     - worst setup -0.535 ns, hold -0.498 ns (both over the slow and fast corners loaded)
   * - Clock slew listing
     - 33 clock nets over 0.18 ns at the slow corner, every one driven by sg13g2_buf_16: nothing to resize
   * - repair_design, repair_timing (setup, then hold with a 0.03 ns margin)
     - 96 cells resized, 610 hold buffers; no endpoint left for the delay-cell mend
   * - After repair, estimated wires on the changed nets
     - +0.013 ns setup, +0.030 ns hold
   * - Incremental route
     - 2,643 nets touched, 2,029 wires removed; the global router ended with congestion (GRT-0115)
   * - Detailed route of the changed nets
     - 0 violations
   * - First antenna round
     - 327 nets (366 pins), 581 diodes and 9 jumpers; then ``[ERROR DRT-0352] Input route guides are
       congested.`` and the stage stopped with nothing saved

G6F: the whole sign-off on the converged route
----------------------------------------------

``flow/finish.tcl``, ``flow/gds.py`` and ``flow/views.tcl`` ran on G6's converged route in 4 minutes,
21 seconds and 7 minutes; ``signoff run signoff/lanarkite_ra.toml`` then took 2 h 12 min, of which the
kit's DRC deck took 2 h 07 min (7,607 s). Its output is in ``runs/g6f_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on G6F
   * - design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass (gatesim and equiv on the final netlist)
   * - placement, macros, grid, routing, lvs, drc
     - pass; drc and lvs leave the SRAMs' insides to the kit ("black boxes, not checked inside")
   * - power, ir
     - pass: 120.5 mW on the workload run at the typical corner (55.8 mW of it in the clock network);
       static drop 0.054% on VDD and 0.063% on VSS (0.753 mV), fed at the 828 and 782 TopMetal2 crossing
       points of ``signoff/lanarkite_ra.sources.toml``
   * - parasitics, corners, sdc, constrained, exceptions, goals
     - pass (goals: 269 cycles a block against 272)
   * - rtl
     - fail: 1,608 of 11,788 registers' next states not matched, all through 171 registers without a
       partner (listed in signoff/pending)
   * - antenna
     - fail: 260 nets (no antenna round ran)
   * - slack
     - fail: func setup -1.182 ns (209 endpoints); hold -0.400 ns fast (371); shift setup -11.73 ns
       (11,737, the crossing bound above)
   * - clocks
     - fail: clk port skew 1.089 ns at slow (limit 0.5); 12 clock pins over 150 ps at typical (573.67 ps)
   * - electrical
     - fail: 591 slew misses at slow (worst 2.488 ns), 13 capacitance misses (worst 390 fF)
   * - record
     - error: no row in runs/signoff.csv (G6F ran without ``--record``)
   * - lock, frozen, rebuilt, levels, faults
     - not applicable (lock: the run's copy has no lock folder beside it; ``signoff --only lock`` in the
       repository passes)

Own checks on G6F's final database (``make -k own-checks``): scan shift passes on all 8 chains (seven of 1,643
or 1,644 flops on clk, one of 223 on ring_clk); the four-state reset check passes on all 8 control outputs;
clock targets fail (clk 2.155 to 3.911 ns slow with 1.756 ns skew, 0.991 to 2.350 ns fast with 1.359 ns;
ring_clk skew 1.528 ns slow, 1.239 ns fast); utilization 63.3% and hold cells 1.51% of cell area.

The worst func setup path, slow corner, shows both causes at once: the launch clock comes through
coder 0's segment clock gate at 3.029 ns while the capture register takes its clock at 2.328 ns, and
the data crosses the die on two sg13g2_buf_2 placement buffers each driving over 440 fF:

.. code-block:: text

   Startpoint: gen_coder[0].u_coder.read_select$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_packet_builder.u_output_sequencer.chunk_data[165]$_DFFE_PP_ (... clocked by clk)
     1   18.8505    0.1454    0.7487    2.2376 ^ gen_coder[0].u_coder.u_segment_gate.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0308    0.0006    3.0288 ^ gen_coder[0].u_coder.read_select$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     1  486.3486    1.5199    0.9481    6.2459 ^ place22964/X (sg13g2_buf_2)
     1  444.4247    1.1479    0.7923    7.9073 v place22283/X (sg13g2_buf_2)
                                       11.3608   data arrival time
                                       10.1784   data required time
                                       -1.1824   slack (VIOLATED)

The kit's deck, as sign-off runs it, also wrote 2,576 M2.b and 516 NW.b1 markers where coder SRAMs
abut in column C's walls (y 1195.7 um and 603.5 um); sign-off passes drc because they lie inside the
macros, which it does not check. Whether these SRAMs may abut is not settled by any check run here, and
a gap between the coder tiles would remove the question.

Pictures: ``runs/g6f_layout.png`` (the final DEF), ``runs/g6f_ir_vdd.png`` and ``runs/g6f_ir_vss.png``
(node voltages of the static analysis, hottest red).

G6E: the ECO stage on G6's route
--------------------------------

The second ECO (flow ``544f97e``) repeated the first one's repair exactly (same extraction, 96 resized
cells, 610 hold buffers, 2,643 nets touched, +0.013 / +0.030 ns on estimated wires) and routed the
changed nets to 0 violations again. Its antenna rounds, now with ``-allow_congestion``, all completed:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes, jumpers
     - Detailed route (violations after the first pass, passes to 0)
   * - 1
     - 327
     - 589, 9
     - 13,106, then 0
   * - 2
     - 21
     - 51, 2
     - 2,016, then 0
   * - 3
     - 2
     - 5, 0
     - small, 0
   * - left
     - 2
     -
     -

The stage took 2 h 03 min (10:59 to 13:02), the first 1 h 20 min beside G6F's sign-off on the same
machine. Finish, GDS and views took 8 minutes; finish's own extracted timing read -0.317 ns setup and
-0.013 ns hold (G6F: -0.535 / -0.498 ns, one extraction corner for both).

``signoff run signoff/lanarkite_ra.toml --record --only`` with every check but drc then took 28 minutes
(``runs/g6e_signoff.txt``) and wrote ``runs/signoff.csv``. drc was left out for time: the kit's deck took
2 h 07 min on G6F, and passed there on the same floorplan.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - G6F (no ECO)
     - G6E (after the ECO)
   * - func setup, slow
     - -1.182 ns, 209 endpoints
     - -0.792 ns, 113 endpoints
   * - func hold, fast
     - -0.400 ns, 371 endpoints
     - -0.010 ns, 3 endpoints
   * - shift setup, slow
     - -11.73 ns, 11,737 endpoints (old shift SDC)
     - met
   * - shift hold, fast
     - -0.400 ns, 368 endpoints
     - -0.366 ns, 35 endpoints (rst_n into the reset synchronizer)
   * - Slew misses at slow / worst
     - 591 / 2.488 ns
     - 345 / 3.085 ns
   * - Capacitance misses at slow / worst
     - 13 / 390 fF
     - 7 / 468.9 fF
   * - Antenna nets
     - 260
     - 2
   * - Clock slew at typical (limit 150 ps)
     - 573.67 ps, 12 pins
     - 561.6 ps, 12 pins
   * - clk port skew, slow (limit 0.5 ns)
     - 1.089 ns
     - 1.096 ns
   * - Cell area
     - 1.625 mm2
     - 1.639 mm2
   * - Power, workload run, typical
     - 120.5 mW
     - 120.7 mW
   * - Static IR drop, VDD / VSS
     - 0.054% / 0.063%
     - 0.060% / 0.0625%

Own checks on G6E's final database (``make -k own-checks``): scan shift and the four-state reset check
pass; clock targets fail (clk 2.158 to 3.884 ns slow with 1.726 ns skew, 1.330 ns skew fast; ring_clk
skew 1.574 ns slow, 1.280 ns fast); utilization 63.7%, hold cells 2.11% of cell area.

What G6E leaves, and the next step for each:

- The worst setup path now ends at coder 0's clock gate: the enable comes from the reset synchronizer
  across the die, and the gate, at the root of its branch, takes its clock at 0.84 ns against the
  launching register's 3.60 ns. The enable wants a register beside the gate, or the gate's check a
  budget that the tree gives it.
- The ECO placed its hold buffers after its repair_design, and some now drive long wires (hold46347/X
  at 468.9 fF, hold45581/A at 3.085 ns): repair_design belongs after the hold repair as well.
- IB1's A_DIN[46] reaches 2.726 ns of slew against the macro pin's 0.595 ns at slow.
- rst_n into the clk reset synchronizer misses shift hold by 0.366 ns: the flow's SDC declares rst_n
  asynchronous, so no repair sees the shift relation.
- The clock figures did not move: the tree's detours are a floorplan question (study GX6 above).

A second repair_design after the hold repair was tried on G6's route in the ECO's own session (its
repair steps only, no route): with the hold buffers in, 18 pins broke slew or capacitance on the ECO's
mix of extracted and estimated wires; a second repair_design found 53 slew violations, left 114 pins
over the limits and took hold from +0.030 to +0.007 ns. It was not kept. The misses of G6E lie on
routed wires that the estimates do not see, so the answer is a further ECO round on G6E's own extracted
database (``ECO_INPUT``, commit ``f5db010``).

G6E2: a second ECO round, not finished
--------------------------------------

A second round of ``flow/eco.tcl`` on G6E's database (``ECO_INPUT``, flow ``f5db010``, 8 threads,
build folder of its own) started at 13:52. From its log: G6E extracted at -0.317 ns setup and -0.013 ns
hold (one extraction corner); the repairs gave +0.001 / +0.031 ns on estimated wires and touched 450
nets (385 wires removed); the detailed route of those nets reached 0 violations in 26 minutes; the first
antenna round found 3 nets and routed clean again, and the second found 2 nets, the same count that G6E
ended with. Its route was still converging (455 violations after the first pass) when this record was
written, and neither its GDS nor its sign-off was reached before the stop.
