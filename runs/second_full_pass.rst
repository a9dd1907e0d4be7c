Second full pass (run G6)
=========================

Run G6 takes the same RTL as G5 (``c0b92cd``) through the flow with four changes that G5's global route
and detailed route called for. It ran at 8 threads into ``build/lanarkite_ra/``, from a copy of the
commit named in each row below.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in G5
     - Commit
   * - W/C channel 200 um, column E 80 um narrower
     - Clock nets detoured round the coder macro walls (clk insertion up to 4.046 ns slow on global-route
       wires); study GX3 halved that
     - ``d561d56``
   * - First-route layer reserve 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5 (was 0.5, 0.35, 0.1, 0.1)
     - The detailed router began at 43,876 violations, most on Metal2, and took 2 h 09 min
     - ``d561d56``
   * - A delay cell before each register data pin that still misses hold after repair_timing
     - repair_timing left 30 scan inputs at up to -0.294 ns (RSZ-0064)
     - ``fcbf256``
   * - ECO stage on the routed database (``flow/eco.tcl``)
     - Timing, slews and hold are only known on extracted wires
     - ``fcbf256``

Study GX5 judged the new reserve on GX3's placement before the run: the first route had no overflow
with a fifth of Metal2's demand moved up.

.. list-table::
   :header-rows: 1

   * - First global route, 200 um channel
     - Reserve 0.5, 0.35, 0.1, 0.1 (GX3)
     - Reserve 0.65, 0.5, 0.15, 0.15 (GX5)
   * - Overflow
     - 0
     - 0
   * - Wire
     - 7.33 m
     - 7.93 m
   * - Metal2 demand
     - 193,609
     - 149,930
   * - Worst setup / hold on the route's wires
     - -5.13 / -0.434 ns
     - -6.31 / -0.639 ns

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - G5
     - G6
   * - Placed WNS, slow corner
     - +0.107 ns
     - +0.162 ns
   * - Tree WNS / hold
     - +0.193 / +0.010 ns
     - +0.203 / +0.022 ns
   * - clk latency and skew, slow, estimated wires (report_clock_latency)
     - 2.199 to 2.633 ns
     - 2.08 to 2.67 ns, 0.59 ns
   * - Hold buffers after the tree
     - 
     - 633 (0.7% of the cell area)

The CI parts (``scripts/check_floorplan.tcl`` and ``signoff --early``) pass on G6's placed database.

Global-route repair, three attempts
-----------------------------------

The first route had no overflow and 7.93 m of wire, as in GX5. Electrical repair on its wires took the
worst setup slack from -6.313 to -2.017 ns, and setup repair to -0.084 ns (5 endpoints left).

The first attempt of the repair stage put delay cells on clock pins. A register's clock pin reports the
hold slack of the paths that it launches, and the mend took every register input with a hold miss. Its
rounds moved the worst hold between -0.10 and -0.30 ns instead of closing it:

.. code-block:: text

   hold mend round 2: 12 delay cells, worst hold -0.260 ns
   hold mend round 3: 8 delay cells, worst hold -0.147 ns
   hold mend round 4: 10 delay cells, worst hold -0.098 ns
   hold mend round 5: 10 delay cells, worst hold -0.303 ns

It was stopped, and the mend now takes data pins only (``all_registers -data_pins``). In the second
attempt repair_timing inserted 22 hold buffers and the mend four delay cells in one round. One endpoint
was left because its setup slack could not take a delay cell:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   hold mend: u_selector.qualifies[3]$_DFF_P_/D kept, hold -0.029497 ns, setup 0.391155 ns
   hold mend round 0: 4 delay cells, worst hold -0.029 ns

That attempt then stopped in antenna repair. Both incremental routes had ended with congestion at the
first route's reserve, and repair_antennas, which routes again, refused to:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0015] Inserted 142 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's own overflow count had read 0 there, because the incremental router writes no congestion
report, so that count was removed. The third attempt (``29167af``) gave the incremental routes of the
repair stage G5's reserve, under which G5's repairs had routed without overflow, and dropped the electrical
repair after hold repair (5 buffers), since the ECO stage repairs slews on extracted wires. Its incremental
routes still ended congested, and repair_antennas stopped the same way after inserting 145 diodes.

The fourth attempt (``03ba90b``) leaves antenna repair to the detailed-route stage, whose own antenna
rounds now lock every routed cell while the diodes are legalized. In G5's antenna round the legalization
had moved routed cells too, and the router began that round at 8,341 violations. The detailed-route stage
also saves the converged route (``6_1_route``) before its antenna rounds (``8f86104``).

Where the incremental routes are congested was not measured in this run: the incremental router writes
no congestion report, and the guides of the saved database are the place to look
(``scripts/congestion_map.tcl``).

Checks on the global-route database
-----------------------------------

``signoff run --only gatesim,equiv,structure,crossings,placement,grid,macros -D stage=5_global_route``
passed all seven on G6's repaired global route (gatesim 20 of 20, cell area 1.625 mm2), so the hold
buffers and delay cells left the function as it was. No clock net of the tree drives more than 8 pins
there: the SRAM clock buffers now hang only on leaf nets with room (G5 had seven nets with nine).

Detailed route
--------------

The router started from the fourth attempt's database at 8 threads, with the fillers in place first.

.. list-table::
   :header-rows: 1

   * - Pass
     - G5 violations
     - G6 violations
   * - 0
     - 43,876
     - 33,937
   * - 1
     - 17,657
     - 9,983
   * - 2
     - 16,427
     - 9,388
   * - 3
     - 1,405
     - 341
   * - 4
     - 617
     - 7
   * - 5 to 6
     - 409, 200
     - 4, 4
   * - Last
     - 0 after pass 19
     - 0 after pass 7
   * - Time
     - 2 h 09 min
     - 51 min

The first-route reserve did what it was chosen for: with a fifth of Metal2's demand on Metal4 and Metal5,
the router started with a quarter fewer violations, settled in three passes what G5 settled in nineteen,
and never reached the single-threaded passes that took up to 26 minutes each in G5. The converged route
was saved as ``6_1_route``.

``check_antennas`` then found 260 nets over the ratio (G5: 121), and repair_antennas inserted 513 diodes:

.. code-block:: text

   [INFO ANT-0002] Found 260 net violations.
   [INFO GRT-0015] Inserted 509 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Run F5, G5's route at 6 threads
-------------------------------

While G6 ran, G5's repaired global-route database went through the detailed-route stage of G5's flow
once more at 6 threads, as a fallback. It followed G5 pass for pass (43,876 violations after the first,
0 after the nineteenth, 2 h 40 min) and then the same antenna round (121 nets, 252 diodes, 8,341
violations at its first pass, 42 after its ninth). It was stopped once G6's route had converged, so it
left no database.

Timing and clock targets on the converged route
-----------------------------------------------

The converged route before its antenna rounds (``6_1_route``) is the first database of the full design
with routed wires. ``signoff run --only slack,clocks,electrical,parasitics,corners,routing -D
stage=6_1_route`` extracted it and timed both modes at the three corners; parasitics and corners passed,
and these failed (first lines of the report):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1824 ns (at least 0), gen_coder[0].u_coder.read_select$_DFFE_PP_/Q to
        u_packet_builder.u_output_sequencer.chunk_data[165]$_DFFE_PP_/D; 209 of 24210 endpoints miss, by 66.95 ns in all
   fail hold/func/fast_1p32V_m40C: -0.39992 ns (at least 0), u_ring_node.in_valid$_DFF_P_/Q to
        u_ring_node.request_hold_data[17]$_DFFE_PP_/D; 371 of 24206 endpoints miss, by 24.49 ns in all
   fail hold/func/slow_1p08V_125C: -0.063854 ns (at least 0), gen_coder[1].u_coder.u_sb0.write_data[6]$_DFF_P_/Q to
        gen_coder[1].u_coder.u_sb1.u_macro/A_DIN[6]; 19 of 24206 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.02611 ns (at least 0), ring_out_data[9]$_DFF_P_/Q to ring_out_data[9]
   fail setup/shift/slow_1p08V_125C: -11.73 ns (at least 0), scan_en to u_ring_node.in_data[15]$_DFF_P_/SCE;
        11737 of 35945 endpoints miss
   fail slew/func/slow_1p08V_125C: 591 pins over; worst _095643_/A2 2.488 ns (at most 1.2)
   fail slew/func/typ_1p20V_25C: 40 pins over; worst clkbuf_leaf_31_ring_clk/A 1.86 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst _094963_/X 390 fF (at most 300)

``scripts/clock_targets.tcl`` on the same database (its own extraction, derates off):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (target 3.0 ns)
     - Skew (target 0.6 ns)
   * - clk, slow
     - 2.155 to 3.911 ns
     - 1.756 ns
   * - clk, fast
     - 0.991 to 2.350 ns
     - 1.359 ns
   * - ring_clk, slow
     - 0.874 to 2.402 ns
     - 1.528 ns
   * - ring_clk, fast
     - 0.389 to 1.628 ns
     - 1.239 ns

What these show:

- The clock detours were not cured by the 200 um channel. On routed wires the spread of clk arrivals is
  1.76 ns at the slow corner, and ring_clk, whose small tree sits in the north of column W, has leaf
  buffers with 1.86 ns input slews. The ring node's hold misses (-0.40 ns fast) come from that tree.
  The clock tree has to be built for the route it gets: the macro walls and channels have to be known
  to it, or its nets routed ahead of the signal nets.
- The worst setup path runs from coder 0's read select across column C to the output sequencer in
  column E, through an a22oi_1 that drives a long wire (1.33 ns, 0.64 ns slew) and five wire buffers.
  It is the kind of miss that the ECO stage's repair on extracted wires is there for; it has not run
  on the full design yet.
- In shift mode 11,737 endpoints miss setup, about the number of scan flops. The worst path is held to
  the 8 ns bound that the specification puts on paths between clk and ring_clk: scan_en carries input
  delays on both clocks in the shift SDC, so it reaches a ring_clk flop as a crossing, and its 10 ns
  input delay alone is over that bound. The clk flops most likely miss the same way through the input
  delay on ring_clk, but the reports were not read that far. The shift constraints have to give scan_en
  one clock for each domain that it feeds, or declare the tester's clocks as one; this is a constraint
  fault, not a routing one.
- 591 pins over the slew limit at the slow corner, on logic nets (the worst, ``_094963_/X``, drives
  390 fF with a 2.46 ns slew) and on scan inputs of coder registers. Electrical repair ran last on
  global-route estimates, and the ECO stage repeats it on the extracted wires.

Not run on this database: the routing check had not finished when this record was written, and
drc, lvs, antenna, power, ir, gatesim and rtl need the final database and GDS.

A try at the shift constraints
------------------------------

Two false paths in the shift SDC, from each clock through ``scan_en`` to the other clock, were tried on
the same database (``signoff --only sdc,exceptions,constrained,slack``). The shift setup misses went,
but sign-off refused the exceptions: they match no path in its own audit, and the crossings they cut are
then unbounded:

.. code-block:: text

   fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:81, ...
   fail crossings/shift: clk to ring_clk: no bound on the paths to ring_out_data[0]$_DFF_P_/SCE, ... and 221 more;
        ring_clk to clk: no bound on the paths to arrive_desc[0]$_DFF_P_/SCE, ... and 11512 more

So the change was not kept. Every path from scan_en to the flops of the other clock is a crossing that
the specification bounds at 8 ns, and with a 10 ns input budget it cannot meet that bound. The way out
has to come from the design of the scan enable (for example one scan-enable port for each clock) or from
the budget, and is open.
