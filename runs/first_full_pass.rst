First full pass (run G5)
========================

Run G5 takes the RTL at ``c0b92cd`` (the frozen RTL with the registered counter increments) through
every stage to GDS with the flow at ``7ed0173``, 8 threads. Its figures are below, stage by stage, with
the lines of the tool's reports that decided each step.

Placement and clock tree
------------------------

Three changes came from G4's global route. The placer now leaves the W/C channel empty where macros face
each other across it (soft placement blockages, which only global placement honours), electrical repair
at placement keeps a 20% slew and capacitance margin, and placement and the tree repair setup towards a
0.2 ns margin, since global-route wires read about 0.6 ns worse.

.. list-table::
   :header-rows: 1

   * - Figure
     - G4
     - G5
   * - Cells in the channel beside IB1 (y 671 to 722 um)
     - 138 (58% dense)
     - 5 (1%)
   * - Placed WNS, slow corner
     - +0.059 ns
     - +0.107 ns
   * - Tree WNS / hold
     - +0.001 / +0.030 ns
     - +0.193 / +0.010 ns
   * - clk insertion and skew, slow (estimated wires)
     - 2.196 to 2.710 ns, 0.514 ns
     - 2.199 to 2.633 ns, 0.434 ns

Global route and repair
-----------------------

The global-route stage is now two stages. ``5_1_grt`` puts an antenna diode beside every SRAM input that
logic drives and beside every gate that an SRAM output drives (1,353 diodes), since the SRAM abstracts
carry no antenna figures, then routes. ``5_2_grt_repair`` repairs on the global-route wires and routes the
changed nets again.

G4's route showed why the repair has to start with electrical repair. Placement estimates take a net
straight across a macro, while the route goes round it, so nets that were within limits at placement had
3.1 ns slews on global-route wires, and the worst setup slack read -9.34 ns. In G5 the first route reads
-4.66 ns, and repair_design on the route's wires brings that to -1.51 ns before any timing repair:

.. code-block:: text

   first global route: worst setup slack -4.656 ns, hold -0.989 ns
   [INFO RSZ-0034] Found 376 slew violations.
   after electrical repair: worst setup slack -1.509 ns, hold -0.989 ns
      Iter   | Removed | Resized | Inserted | ... |    WNS   | Viol | Worst
          0* |       0 |       0 |        0 | ... |   -1.509 | 1598 | histogram1[65]/D
       final |       0 |     190 |      103 | ... |    0.051 |    0 | u_selector.qualifies[3]/D
   [INFO RSZ-0046] Found 839 endpoints with hold violations.
       final |       1 |      14 |            0 |    +0.5% |  -0.294 |  -0.989 | gen_coder[0].u_coder.in_data[32]/SCD

The first route had no overflow (5.5 minutes, 17 extra iterations, 7.68 m of wire against 8.24 m in G4),
and the incremental routes after repair added none. Hold repair took 35 minutes of the stage.

Clock nets detour round the coder macro walls
---------------------------------------------

The hold misses at the first route come from the clock tree, not the data. The tree was built and timed
on straight wires, and on global-route wires its latencies spread:

.. list-table::
   :header-rows: 1

   * - Wires
     - clk insertion, slow
     - clk insertion, fast
     - ring_clk insertion, slow
   * - Placement estimate (after the tree)
     - 2.199 to 2.633 ns
     - 0.987 to 1.233 ns
     - 0.792 to 0.945 ns
   * - First global route
     - 2.581 to 4.046 ns
     - 1.325 to 2.466 ns
     - 0.773 to 1.347 ns

That misses the 3.0 ns insertion and 0.6 ns skew targets. The worst clock nets run several times their
pins' bounding box. ``clknet_7_48__leaf_clk_regs`` joins pins in the W/C channel at y 531 to 686 um with
one at (924, 898) in coder 1's strip, 200 um to the north, but its guides run south to y 454, east along
Metal5 under coder 2's SB0 to column E at x 1850, north through column E and back west at y 893, about
2.5 mm in all. ``clknet_6_14_0`` of coder 2's gated tree (pins within 180 um of each other, all in the
channel) carried 0.463 pF on its route.

Clock nets may use only Metal4 and Metal5, and the only vertical one of those is Metal4, which the SRAMs
block. Where the two macro walls of column C (coder 1's SB1 on coder 2's SB0, and coder 0's SB1 on coder
1's SB0, 235 um high each) face IB1 and the input tile across the channel, every north-south wire of the
block passes either through the 120 um channel or through column E beside the walls. The usage map of the
first route (nets crossing each 20 um bin along the layers' direction over the tracks that global routing
may use, from ``scripts/congestion_map.py``) is brightest exactly there, both in the channel at y 560 to
780 um and on the east side of the walls:

.. image:: g5_congestion.png

The router meets the demand of signal nets on Metal2 and Metal4 without overflow, but a clock net held to
Metal4 finds those gcells full and is routed round the walls. Two studies on G5's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Study
     - Change
     - Result
   * - GX1
     - clock nets may use Metal2 to Metal5
     - clk insertion 3.877 to 5.168 ns slow: the short nets move to Metal2, whose resistance is four times
       Metal4's
   * - GX2
     - clock nets routed alone, before the signal nets
     - the clock guides' summed length fell from 669 to 607 mm (overlapping guides counted twice), and
       the worst nets lost most of their detour; but the incremental route that should then have added the
       signal nets around them routed nothing, and a variant crashed in ``grt::GlobalRouter::addDirtyNet``,
       so the flow has no way yet to route clocks first

A third study (GX3) widened the W/C channel to 200 um, with column E 80 um narrower, and ran from the
floorplan to the first global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - G5 (channel 120 um)
     - GX3 (channel 200 um)
   * - Tree WNS / hold, estimated wires
     - +0.193 / +0.010 ns
     - +0.203 / +0.022 ns
   * - clk insertion, slow, estimated wires
     - 2.199 to 2.633 ns
     - 2.192 to 2.544 ns
   * - First global route: wire, overflow
     - 7.68 m, 0
     - 7.33 m, 0
   * - clk insertion on global-route wires, slow
     - 2.581 to 4.046 ns
     - 2.152 to 3.225 ns
   * - clk insertion on global-route wires, fast
     - 1.325 to 2.466 ns
     - 0.983 to 1.830 ns
   * - Worst hold on global-route wires
     - -0.989 ns
     - -0.434 ns

The wider channel halves the damage but does not remove it: the usage map of GX3 is still brightest in
the channel beside the two walls, because the traffic past the walls grew into the room. The vertical
demand there is set by the architecture. The predictor sits below IB1 (cell centroid at x 388, y 516 um)
and sends 480 threshold bits to the selector in coder 1's strip (centroid x 1112, y 930 um), which with IB1
in the way most likely climb the channel right beside the lower wall. Coder 2 (centroid y 295 um) is
south of that wall, and its broadcast input, lengths and read data pass it on both sides. The drivers of
the nets that cross y = 650 um there are nearly all repair buffers, so this split is inferred from the
units' places, not traced net by net. The next floorplan has to break up the walls (for example a gap between coder k's SB1
and coder k+1's SB0 with the clock and broadcast passing through it), or the RTL has to send the
thresholds over a narrower bus.

.. image:: gx3_congestion.png

Detailed route
--------------

The router (``flow/detail_route.tcl``, fillers placed first, 64 iterations at most, 8 threads) started
from G5's repaired global route. Its violations by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 43,876
     - 17.6
   * - 1
     - 17,657
     - 19.0
   * - 2
     - 16,427
     - 16.3
   * - 3
     - 1,405
     - 10.3
   * - 4
     - 617
     - 14.8
   * - 5
     - 409
     - 9.0
   * - 6
     - 200
     - 4.5
   * - 7
     - 103
     - 1.6
   * - 8
     - 103
     - 3.2
   * - 9
     - 68
     - 13.4
   * - 10
     - 5
     - 17.8
   * - 11 to 18
     - 3 to 6
     - 1.0 in all
   * - 19
     - 0
     - 0.1

After the first pass, most violations were Metal2 shorts and spacing (13,371 and 8,891 of 43,876), where
the pin rows and the crowded channel meet. The 68 left after pass 9 were shorts on Metal4 and Metal5 (30
and 17) and a few on Metal2 and Metal3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68.
   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5
   Metal Spacing        6      0      0      3      1
   Short                6      4      1     30     17

The later passes run on few workers, so they take a core each for minutes with little gain. The route
converged with no violation after pass 19, 2 hours 9 minutes in all (9.6 CPU hours), with 5.74 m of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:33:59, elapsed time = 02:08:37, memory = 5527.16 (MB), peak = 8175.45 (MB)
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 5743530 um.
   [INFO ANT-0002] Found 121 net violations.
   [INFO ANT-0001] Found 134 pin violations.
   [INFO GRT-0015] Inserted 252 diodes.

check_antennas then found 121 nets over the ratio on the routed wires, which took 253 diodes and another
routing round. With the fillers taken out and put back round the diodes, that round started from 8,341
violations and fell to 1,400, 1,117, 272, 194 and 97 in its next passes, then took 26 minutes on one
core for 94 in its sixth. The global-route stage now
repairs antennas with a 40% ratio margin (20% in G5) so that fewer nets reach the detailed router over
the ratio.

Sign-off checks on the global-route database
--------------------------------------------

``signoff run --only gatesim,size,equiv,structure,crossings,placement,macros,grid`` with
``-D stage=5_global_route`` passed all eight checks on G5's repaired global-route database:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 25 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 97 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  macros       15 of 15 items passed, 138 s
   PASS  gatesim      20 of 20 items passed, 310 s
   figures: synth_cells=66942 die_area_um2=4.194e+06 core_area_um2=4.1035e+06 cell_area_um2=1.6188e+06

What was not run
----------------

The routed database, its GDS and the whole sign-off were not reached in this run's time: the antenna
round of the router was still running (94 violations after its sixth pass) when this record was written,
and the metal fill, the GDS, the hand-off views, ``signoff run`` and the own checks on the routed design
had not started. The flow changes made after G5 (SRAM clock buffers on leaf nets with room, a second
electrical repair at the end of global-route repair, the 40% antenna margin) have not run. No
figure in this record comes from extracted parasitics.
