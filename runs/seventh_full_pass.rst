Seventh pass: the prepare steps, the coders' drop test and buffer chains
========================================================================

Run G12 (runs/sixth_full_pass.rst) placed at -2.601 ns, with two deep paths from commit ``3e70227`` and
a placement repair that stopped at its iteration limit. The runs below took those paths apart one at a
time and then put the fixes together in G13. Each placement ran at 4 threads (R, C) or 8 (G13), on the
flow of its commit.

Placements of the RTL changes
-----------------------------

R1 to R3 are placements of the selector's three-step prepare, C1 and C2 of the coders' drop test, each
on its own branch and so with the other unit as in G12. Their paths are tabled in doc/spec.rst
("Timing of the selection loop").

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Placed WNS (ns)
     - Worst path after the change
   * - G12
     - ``93122df``
     - baseline
     - -2.601
     - ``u_selector.first_of_tile`` to ``prepared_never[8]``
   * - R1
     - ``2bf8e77``
     - prepare in three registered steps, restart fix in the predictor
     - -0.45
     - coders' length registers to ``budget`` (-0.01), write queues (-0.45)
   * - R2
     - ``cee88cc``
     - low budget bits subtracted beside each fit compare
     - -1.35
     - write queues
   * - R3
     - ``6ef8d06``
     - each candidate's whole B - len formed ahead of the winner
     - -1.79
     - ``mel_length`` to ``coder_length_front[34]``
   * - C1
     - ``9750f04``
     - running length sum and the over-2048 test registered a cycle ahead
     - coders -0.52 (selector as G12)
     - byte stuffer and front aligner into the write queue
   * - C2
     - ``1d32f03``
     - MEL drain count, MagSgn byte count and the queue's late pending terms off the front path
     - coders +0.115 (selector as G12)
     - ``u_vlc_packer.rest``

R1 to R3 differ only in the selector, yet their coder paths moved by more than a nanosecond. R3's worst
path held 51 sg13g2_buf_1 named ``rebuffer*``, each driving only the next, all within 20 um:

.. code-block:: text

   _057863_/Y (sg13g2_o21ai_1)          3.15
   rebuffer48647/X (sg13g2_buf_1)       3.34
   ...                                            (49 more, 0.10 to 0.15 ns each)
   rebuffer48597/X (sg13g2_buf_1)       9.25
   coder_length_front[34]$_SDFFE_PP0P_/D  9.64   slack -1.79

Setup repair strings such chains on a path and then stops on it. Taking every rebuffer cell that only
drives another out of R3's placed database, and sizing again without buffering, gave:

.. code-block:: text

   before -1.790 tns -650.5
   buffer chains: 124 rebuffer cells in chains
   after removal -0.618 tns -631.1
   after repair -0.608 tns -523.0

``flow/buffer_chains.tcl`` does this in placement (commit ``3d2e47f``). The rest of R3's misses were the
coders' write queues (fixed by C1 and C2) and ``scan_en``, whose tree to about 12,000 scan enables missed
by up to 1.5 ns with the south inputs' 3.8 ns input delay. Only shift mode times ``scan_en``, with 30 ns
from the port, so the flow's SDC now gives it no input delay (``3046a8b``).

G13: the fixes together
-----------------------

G13 is ``make -j3 signoff`` in a clean checkout of ``6b1b923`` with an empty build folder (8 flow
threads). Its repair on global-route wires took the buffer chains out too, and crashed there:

.. code-block:: text

   buffer chains: 54 rebuffer cells in chains
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

``d303780`` keeps the step in placement only, and the same checkout, moved to ``d303780``, went on from
the global route with make (the stages before it had unchanged inputs and were kept).

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - G12
     - G13
   * - Synthesis
     - 71,028 cells, 1.159 mm2
     - 71,377 cells, 1.176 mm2
   * - Placement (estimates)
     - -2.601 ns, 5,499 endpoints left
     - +0.131 ns (93 endpoints before setup repair, 0 chained buffers left)
   * - Clock tree (estimates)
     - -2.599 ns
     - +0.234 ns, hold +0.025 ns
   * - First global route
     - -10.624 ns
     - -3.707 ns
   * - After electrical repair
     - -6.240 ns
     - -1.623 ns
   * - After setup and hold repair
     - -4.319 ns, hold +0.031 ns
     - -0.026 ns, hold +0.030 ns; 12 pins over 1.2 ns slew

The gap from placement to the first global route is still 3.8 ns. G13's first global route, endpoint by
endpoint (``find_timing_paths`` on ``5_1_grt.odb`` with global-route parasitics), gives the causes that
runs/placement_walls.rst measured on W0:

.. code-block:: text

   endpoints  worst (ns)  group
     169      -3.707      histogram0
     169      -3.687      histogram1
       4      -2.122      u_selector.base
      32      -2.060      budget
      12      -1.916      select_length_vlc
      19      -1.636      u_selector.low_difference
     182      -1.183      gen_coder (several units)

The histogram update runs from the capture registers in the input band across IB1 to registers near the
rate predictor, and the selection loop's nets cross the channel beside IB1, which fills with cells.
Repair on global-route wires closed all of it to -0.026 ns. Electrical repair there uses the
placement's margins (``9966196``).

G13's detailed route ended with 25 shorts on Metal5, all on two nets of long repair buffers
(``net46693`` and ``net46694``, a sg13g2_buf_16 in coder 1's strip driving 445 and 670 um) against the
power straps, after 60 passes:

.. code-block:: text

   Viol/Layer      Metal5
   Short               25
   srcs: net:VDD net:net46693   bbox = (1485.8200, 687.5400) - (1486.0200, 689.5400) on Layer Metal5

Every short lies over coder 1's SB1 SRAM (x 995 to 1779 um, y 614 to 732 um): the wires step across the
SRAM in Metal5, against its preferred direction, where the macro grid's Metal5 straps run every 10 um and
Metal4 is the SRAM's own. G13's make was stopped ten minutes into its ECO, and the checkout moved to ``82ab2c7`` (``d303780`` and
that one change), whose ECO routes again every signal net named in the input route's violation report, and make went on from the ECO. The shorts came back on the same two nets, 72 of them after the ECO's
antenna rounds. Whether the global router gave
them new guides was not checked. The open
fix is in the global route's model of the SRAMs: no vertical capacity over them.

The ECO began from the best routed timing so far and repaired it to positive slack on estimates:

.. code-block:: text

   routed, extracted: worst setup slack 0.029 ns, hold -0.023 ns
   resize: 37 drivers sized up in 2 rounds on the routed wires; 12 nets still over, 2 of their drivers given back their size
   rebuffer: 20 buffers on 11 of 12 routed nets
   rebuffer: test_mode passed by, driven from a port or not routed
   after repair, estimates on the changed nets: worst setup slack 0.067 ns, hold 0.050 ns
   after repair: fanout over 8 on 0 nets counting antenna diodes, 0 without them; the timer reports 0 pins

``test_mode`` is driven straight from its port, which ``buffer_ports`` skips under case analysis, so
placement now buffers it (``c4b3006``, after G13).

W4 (runs/placement_walls.rst) then put soft blockages over the passage beside IB1 and registered the
histograms' lane counts beside the capture registers (branch hist, merged after G13). Against G13 its
first global route read -2.378 ns (-3.707) and its repair on global-route wires +0.051 ns (-0.026),
with 20 cells left in the passage (903). W4 was not routed.

G13's sign-off
--------------

Sign-off of revision A ran in G13's ``make -j3 signoff`` beside B's ECO. Excerpts are in
runs/g13_signoff.txt, with the own checks that follow it. The command ended:

.. code-block:: text

   SIGNOFF FAIL lanarkite_ra (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
   routing, lvs, slack, clocks, goals, record; open: electrical

The kit's DRC deck, IR drop, power (112.5 mW), equivalence, crossings and the grid pass. Setup is met at every corner in both modes, for the
first time since the RTL freeze:

.. code-block:: text

   worst   max   0.024971          (func, slow_1p08V_125C: u_registers.sitouts_step[0] to sitouts[31])
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - G8 (release 1.0)
     - G13
   * - Setup, slow corner
     - -0.405 ns, 4 endpoints
     - +0.025 ns
   * - Hold, fast corner
     - met
     - -0.0086 ns, 1 endpoint (``quad_data[61]`` of coder 0 to ``in_data[61]`` of coder 2)
   * - Slew over 1.2 ns, slow
     - 87 pins (worst 1.641 ns)
     - 5 pins (worst 1.257 ns)
   * - Clock slew over 150 ps (``clocks``)
     - pass
     - 6 pins at typical (691.5 ps), one leaf of coder 2's channel1 gate
   * - LVS
     - pass
     - one short (VDD, VSS and ``net46694``), the routing shorts above
   * - Bench, gate-level bench
     - pass
     - framing fails, on RTL and both netlists, and coverage and mutants cannot run: G13's checkout
       predates the bench's resume rule (main passes 16 of 16 on ``d99d761``); every other gate-level
       run passes
   * - Power, RTL netlist check, DRC, IR drop
     - pass
     - pass
   * - Routing
     - pass
     - 24 Metal5 shorts (the two nets above)
   * - clk skew, final database (own check)
     - 0.602 ns slow
     - 0.356 ns slow, 0.262 ns fast
   * - goals, record
     - pass
     - G13's checkout kept the pending row of the old bench figure, and its figures differ from
       runs/signoff.csv, which records G8

The clock-slew pins are six of coder 2's ``in_data`` registers, placed at y = 608 to 646 um beside coder
1's SB1, on a leaf whose sg13g2_buf_16 stands 240 um away at y = 850 um. The same registers end the hold
miss. The ECO had counted five clock nets over its 0.18 ns aim that it could not resize. These, the
routing shorts and the hold endpoint are the next round's work.

GR1: the shorts traced to stale guides
--------------------------------------

The buffer that drives ``net46693`` and ``net46694`` (``rebuffer46703``, sg13g2_buf_16) stands at
y = 748 um in every database from the repair on global-route wires on, but both nets' guides reach its
pins at y = 605 to 612 um, in the 20 um gap between coder 2's SB0 and coder 1's SB1. Setup repair had
put the buffer in that gap, and the ``detailed_placement`` that prepares the hold mend moved it 140 um,
above SB1, before the stage opened its incremental route. Nets of cells moved there kept their guides,
and the detailed router could join them only across the SRAM.

``scripts/guide_check.tcl`` (``make guide-check``) lists signal nets with a pin more than 10 um outside
every guide of the net. On G13's ``5_global_route.odb`` it fails with 53 such nets, the two shorted nets
among them (their driver at 1507 and 1514, 750 um). The repair stage now opens its incremental route
before that legalization. GR1 is G13's first global route repaired again with that change (4 threads,
``82ab2c7`` and the change):

.. code-block:: text

   G13  global route: worst setup slack -0.026 ns, hold 0.030 ns     FIGURE stale_guide_nets 53
   GR1  global route: worst setup slack -0.151 ns, hold 0.021 ns     FIGURE stale_guide_nets 0

G13's -0.026 ns rested on the old guides of the moved cells' nets. GR1's detailed route (6 threads)
ended with no violation, where G13's kept 25 shorts after 60 passes:

.. code-block:: text

   G13  [INFO DRT-0199]   Number of violations = 25.     Viol/Layer Metal5  Short 25
   GR1  [INFO DRT-0199]   Number of violations = 0.

B13: revision B on G13
----------------------

G13's ``make -j3 signoff`` ran B's ECO (``flow/eco_b.tcl`` of ``82ab2c7``) on G13's final database beside
A's sign-off. Its log:

.. code-block:: text

   A, extracted: worst setup slack 0.025 ns, hold -0.029 ns; 540 pins over the slew, capacitance or fanout limits
   A, extracted: fanout over 8 on 17 nets counting antenna diodes, 0 without them; the timer reports 0 pins
   resize: 129 drivers sized up in 2 rounds on the routed wires; 42 nets still over, 4 of their drivers given back their size
   resize: 73 resized drivers sent back by legalization, their nets rebuffered
   after setup repair: worst setup slack 0.020 ns, hold 0.030 ns; 5 pins over the slew, capacitance or fanout limits
   ECO share after repair: 238 added, 0 removed, 83 resized, 321 of 99033 instances of A (0.32%, limit 4.0%)

.. list-table::
   :header-rows: 1

   * - Sign-off of B
     - B8
     - B13
   * - Setup, slow
     - -0.680 ns
     - met
   * - Hold with 60 ps, fast
     - met
     - func met; shift -0.0011 ns at 4 ``scan_en`` to SCE endpoints (B repairs the functional mode only)
   * - Slew over 0.9 ns
     - 454 pins at slow
     - 28 at slow (worst 1.159 ns), 2 at typical
   * - Frozen A, ECO share
     - pass, 0.25%
     - pass, 0.32%

B13 inherits A's routing shorts (25 in its routing check, and the short in LVS) and A's clock leaf (6 pins
at 693.7 ps). Power, IR drop, equivalence, the frozen check and the RTL netlist check pass. Excerpts are in
runs/b13_signoff.txt, as far as the command had run when this section was written (drc and B's own checks
had not reported).

GR1's ECO (``flow/eco.tcl`` of ``82ab2c7``, 6 threads) began from its clean route:

.. code-block:: text

   routed, extracted: worst setup slack -0.016 ns, hold -0.026 ns
   resize: 36 drivers sized up in 1 rounds on the routed wires; 8 nets still over, 0 of their drivers given back their size
   rebuffer: 11 buffers on 7 of 8 routed nets
   after repair, estimates on the changed nets: worst setup slack 0.060 ns, hold 0.050 ns
   [INFO DRT-0199]   Number of violations = 0.

Its routed setup is 45 ps below G13's +0.029 ns; which paths differ was not read. Sign-off was not run
on GR1.
