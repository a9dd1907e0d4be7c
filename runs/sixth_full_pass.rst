Sixth pass: test inputs, clock gates and leaf pads, the one-cycle loop
======================================================================

These runs were made on a new machine, whose build folder started empty. G9 and G10 are baselines of
the flow as it stood, G11 is the first run of the one-cycle selection loop with the new clock balance
and ECO scripts. CK3 and CK4 are clock studies on G10's placement. All ran at 8 flow threads except the
studies (3 and 4).

G9: the multicycle on the test inputs
-------------------------------------

G9 is ``make global-route`` of commit ``9ef3960``. While it ran, the implementation SDC's multicycle on
``scan_en`` and ``test_mode`` (4 cycles setup, 3 hold) was dropped in ``8e69495``, since it had neither
a proof nor a testbench assertion. Make hashes a stage's inputs when it reaches the stage, so placement
and the tree ran with the multicycle and the repair on global-route wires without it. Its first global
route then read:

.. code-block:: text

   first global route: worst setup slack -7.658 ns, hold -0.060 ns
   global route: worst setup slack -1.131 ns, hold 0.030 ns

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: gen_coder_2_u_coder_u_coder_gate_u_cell_channel1    -1.13

``test_mode`` reaches the clock-gate copies in every region. No mode times that path: sign-off holds
``test_mode`` by case analysis in both modes (0 in func, 1 in shift). Commit ``676b5c7`` therefore keeps
``test_mode`` at its functional constant in the flow's SDC and leaves only ``scan_en`` free, now timed at
the functional period with no exception. G9 was then routed by the stage scripts (12 shorts on one net
against the Metal5 straps), and its ECO stopped in ``repair_timing`` with GRT-0703 (below).

On G9's route, extracted with capacitance scaled by corner, clk reached its sinks from 1.954 to 2.425 ns
at the slow corner (0.471 ns of skew), against 1.999 to 2.266 ns (0.267 ns) on its global route. The
latest group was one clock-gate copy:

.. code-block:: text

   GROUP gen_coder_1_u_coder_u_coder_gate_u_cell_coder2      n   567  2.332 .. 2.425  range 0.093
   GROUP u_input_buffer_u_clock_gate_u_cell_west_south       n   353  1.954 .. 2.107  range 0.153

   gen_coder_1_u_coder_u_coder_gate_u_cell_coder2            sg13g2_slgcp_1     2057.3    491.4
   clock_gate_buffer_gen_coder_1_u_coder_u_coder_gate_u_cell_coder2   sg13g2_buf_16   1692.0    453.6

The tree stage places each gate and its buffer together at the centroid of the gate's registers, and the
tree builder then moves the buffer, as the root of its tree, to the middle of the tree's region (this one
spans 1,100 um of the coder strip). The weak gate was left driving 403 um of wire, with 0.58 ns of slew
on its output in the ECO's clock report. Eleven gates were more than 60 um from their buffers.

G10: baseline of the new constraints
------------------------------------

G10 is commit ``676b5c7`` from an empty folder, by make to global route and by the stage scripts after.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - G10
   * - Placement (estimates)
     - -0.006 ns
   * - Clock tree (estimates)
     - -0.037 ns
   * - First global route
     - -4.284 ns
   * - After electrical repair on global-route wires
     - -2.515 ns
   * - After setup and hold repair (5_global_route)
     - -0.744 ns, hold +0.030 ns
   * - Detailed route
     - 0 violations
   * - Routed, extracted (ECO start)
     - -1.137 ns, 4,569 endpoints
   * - clk skew on the first global route
     - 0.480 ns (1.865 to 2.345 ns)

The ECO of ``676b5c7`` stopped in its setup repair, as G9's had:

.. code-block:: text

   [INFO RSZ-0094] Found 4569 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 150 GRT-0703

Buffering in ``repair_timing`` builds each net's tree from the global router's copy of the routed wires,
and fails on nets whose segments meet only on a pin's shapes. The ECO now repairs setup by sizing and pin
swaps only, and long routed nets are buffered along their routes by ``flow/rebuffer.tcl``
(runs/eco_repair.rst). G10 was finished without an ECO for the layout picture script only.

CK3 and CK4: clock gates and leaf pads
--------------------------------------

CK3 is G10's placement with each clock gate moved onto its buffer after the tree is built (commit
``71e20bf``), run to the first global route. The latest group moved earlier, and the balance padded the
rest less (latest group mean 2.033 ns against 2.242 ns in G10), but the spread inside the groups stayed:
the channel1 entry's 204 registers ran from 1.669 to 2.028 ns, and clk skew read 0.549 ns.

CK4 adds pads ahead of every leaf buffer whose earliest register lies more than 0.40 ns before the clock's
latest register, as far as the leaf's own latest register allows, in up to three rounds since pads on
sibling leaves reroute the net above them (236, then 13, then 1 leaf padded); and the SRAM clock pins are
padded to the same aim (HB took 2 pads). Commit ``05b8ed8``.

.. list-table::
   :header-rows: 1

   * - First global route, slow corner (scripts/clock_targets.tcl)
     - G10
     - CK3
     - CK4
   * - clk insertion (ns)
     - 1.865 to 2.345
     - 1.641 to 2.190
     - 1.712 to 2.182
   * - clk skew (ns)
     - 0.480
     - 0.549
     - 0.470
   * - clk skew, fast (ns)
     - 0.347
     - 0.381
     - 0.352

CK4's earliest sinks are two registers of coder 1's input stage at 1.712 ns, on a leaf whose own latest
register leaves no room for a pad; the next are at 1.804 ns. The 0.55 ns aim on global-route wires is
met, with less margin than hoped. Whether extraction adds to it, as it did in G9 (0.267 to 0.471 ns),
is judged on G11.

G11 and G12: the one-cycle loop at placement
--------------------------------------------

G11 is ``make gds`` of commit ``9966196``, the first run of the one-cycle selection loop (``3e70227``) with
the gate moves and leaf pads, the ECO scripts of ``56458cf`` and repair on global-route wires with the
placement's slew and capacitance margins. Synthesis gave 71,028 cells (1.159 mm2). The machine was
replaced while G11 ran its repair on global-route wires, so nothing after its global route was kept. G12
is the same flow and RTL (main ``93122df``, whose later commits touch only the testbench and documents),
from an empty folder at 8 threads, and its placement repeated G11's to the picosecond:

.. code-block:: text

   placed worst setup slack -2.601 ns                       (G11 and G12)
   tns max -3873.15
   [INFO RSZ-0094] Found 9979 endpoints with setup violations.
   final |  0 | 211 | 204 | 0 | 218 | +0.1% | -2.354 | -191.1 | -3630.5 | 5499 | u_selector.prepared_base\[0\]

Placement's setup repair stopped at its iteration limit with 5,499 endpoints still failing. The failing
endpoints at placement, grouped by unit (``find_timing_paths`` on G12's ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Cause
   * - ``u_selector`` prepared registers
     - 206
     - -2.601
     - ``first_of_tile`` through the 33-bit B - T[p] subtract, the 20-bit zero test and the base encoder,
       about 30 cells and 13 placement buffers (10.46 ns)
   * - coders' write queues, segment buffer data, MEL buffer, ``coder_drained``
     - 3,288
     - -2.174
     - the live drop test: ``magsgn_length + mel_length + vlc_length > 2048`` feeds the write queue's
       discard in the same cycle, about 45 cells from ``mel_length`` to the queue's storage
   * - scan enable (SCE pins of registers, predictor, packet builder, input buffer)
     - about 900
     - -0.982
     - left unrepaired when setup repair stopped; G10 met them with the same constraints
   * - ports and the rest
     - under 100
     - -0.88
     - as above

Both deep paths came with ``3e70227``. The prepare logic is now built in three registered steps, and the
coder's drop test no longer sits in the write queue's cycle (runs/seventh_full_pass.rst). G12 was left
running to detailed routing, so that the ECO scripts and the clock balance are judged on a routed
database of the present flow.

G12 was routed with 0 violations and finished to GDS with its own ECO (the scripts of ``93122df``). Its
route, extracted with capacitance scaled by corner (scripts/clock_targets.tcl on ``6_route.odb``), gives
the clock figures of the present balance after detailed routing:

.. code-block:: text

   PASS clk_insertion_slow_ns 11569 sinks, 1.773 to 2.186 ns (target 3.0 ns)
   FIGURE clk_skew_slow_ns 0.414
   PASS clk_insertion_fast_ns 11569 sinks, 0.780 to 0.989 ns (target 3.0 ns)
   FIGURE clk_skew_fast_ns 0.209
   PASS ring_clk_insertion_slow_ns 231 sinks, 0.974 to 1.131 ns (target 3.0 ns)

clk skew on G11's global route was 0.302 ns (same placement), and extraction took it to 0.414 ns, within
the 0.6 ns limit with 0.19 ns to spare for B's loads. The ECO of branch eco on G12's route is run E12
(runs/eco_repair.rst).
