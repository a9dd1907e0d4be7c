Revision C, the routes of the ECO's nets: runs C10 to C18
=========================================================

All figures in this record are at the slow corner for setup and the fast corner for hold, from the flow's
own extraction (``flow/extract_corners.tcl``, capacitance scaled as sign-off scales it) timed with B's
constraints, unless a line names the sign-off command. Every run here has B22's final database as its base and
C9's patch (``eco/rtl_c.patch`` of ``5a3cfb4``, 27 new registers and 741 cone cells), at 8 threads. None
of them was signed off. C16's sign-off leaves setup (-0.114 ns) and data slew (one net) open, where C9's
left -0.773 ns and 7 pins (runs/revc_third_eco.rst), and C16 is now C's layout.

What C9 left
------------

C9 missed setup by 0.773 ns on the withdrawal cone of coders 0 and 2, and the data slew limit on 7 pins
(0.963 ns) on two nets of coder 2's patch that its third round had judged on estimates. Its rounds ended
near 0 on estimates and 0.5 to 1.3 ns short once routed. Three changes were tried against that, and probes
of the runs found three causes that none of them reaches.

C10: compact cones, a setup guard and a fourth round
----------------------------------------------------

C10 ran ``make gds-c`` with the flow of ``d7e3e64``: the settle counted the pins of nets between two new
cells four times, so that a chain between two groups of sources crosses once (now ``ECO_C_COMPACT=1``,
which also measures a new flop's distance to an added leaf from its legal place: 5 leaf buffers, C9 7);
the registers behind the patch's cells were repaired with 0.4 ns more setup uncertainty than the 0.25 ns
of the constraints (``flow/setup_guard.tcl``, now ``ECO_SETUP_GUARD=1``); and a fourth round was to judge
the third round's own routes.

.. list-table::
   :header-rows: 1

   * - Step of C10
     - Setup (ns)
     - Notes
   * - round 1, after electrical repair (estimates, guard counted)
     - -0.636
     - 800 cells added, 161 removed (the same 161 as C9); 106 registers guarded
   * - round 1, after sizing (estimates, guard counted)
     - +0.052
     - no buffering needed
   * - round 1, first route
     - -1.432 (TNS -42.77)
     - C9 -2.721 (TNS -11.52); 163 pins over the 0.9 ns slew limit, worst 2.47 ns
   * - round 2, after repair (estimates, guard counted)
     - +0.007
     - 3,292 registers guarded (the round's new cells include buffers on B's nets)
   * - round 2, routed
     - -3.640 (TNS -14.43)
     - coder 0's ``backlog[6]``; stopped in its third round

The first route's worst path (coder 2's ``all_dropped_held``) passes one net of 0.260 pF, from
``eco_c_cell_348`` at (1414, 455) to two loads at (1385 to 1403, 760) um: 300 um apart, 1,279 um of route.
Coder 2's SRAM ``u_sb0`` and coder 1's ``u_sb1`` stand one above the other between them, from x 995 to
1,780 um and y 475 to 732 um, and no vertical routing layer crosses an SRAM, so the route goes round the
pair. The settle sees only the straight distance, as do the estimates that the repairs work on.

The second round's worst path is coder 0's backlog cone, whose cells stand within 100 um of each other at
y 1,343 to 1,400 um beside an SRAM's edge, with nets of 0.06 to 0.1 pF: ``eco_c_net_775`` has 72 um
between its pins and 428 um of wire, and its global route goes 130 um west and north and back round gcells
that it finds full; five other nets of the cone have 299 to 411 um of wire for 83 to 125 um between pins.
The compact cone stands in a strip beside the SRAM whose routing the incremental route finds used up.

Probes
------

- A load added 700 um from the driver of a net of B, on C10's first-round database with the extracted
  parasitics read, read no wire before or after ``repair_design``: the timer keeps B's extracted
  parasitics for a net that gains or loses pins, and the repairs never estimate it. C10's first route
  found such nets of B at up to 2.4 ns of slew (``u_input_buffer.port_desc[22]``, a new load 410 um from
  its driver, 1,708 um of route), which the estimates had not shown. A net made again under its own name
  did get estimated; that is ``ECO_C_RENEW_NETS=1`` in ``flow/eco_c.tcl``.
- A clock pin's setup uncertainty replaces the clock's for that register: on C9's final database coder 0's
  ``all_dropped_held`` read -0.773 ns and -1.173 ns with 0.65 ns at its clock pin.

C11 to C13: the first round alone
---------------------------------

Each ran ``flow/eco_c.tcl`` alone, in a folder of its own, and its first route was extracted and timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Options
     - After sizing (estimates)
     - First route (ns)
     - TNS (ns)
     - Slew pins over 0.9 ns
   * - C9
     - none (``5a3cfb4``)
     - +0.002
     - -2.721
     - -11.52
     - 91
   * - C10
     - compact, guard
     - +0.052 (guarded)
     - -1.432
     - -42.77
     - 163
   * - C11
     - compact, guard, renewed nets (343)
     - +0.016 (guarded)
     - -2.003
     - -50.38
     - 95
   * - C12
     - guard, renewed nets (338), weight 1
     - +0.015 (guarded)
     - -2.586
     - -8.18
     - 79
   * - C13
     - compact, guard, ``ECO_ROUTE_ADJUSTMENT=0.15``
     - +0.052 (guarded)
     - -1.587
     - -38.35
     - 164

   * - C16
     - compact, guard, detour (58 nets, 116 buffers)
     - +0.005 (guarded)
     - -0.491
     - -26.14
     - 74
   * - C17
     - detour (57 nets, 114 buffers), weight 1
     - +0.004
     - -1.454
     - -4.22
     - 22

In C10, C11 and C13 the worst path is coder 2's, through the net that goes round the two SRAMs (0.26 to
0.33 pF). Renewing B's nets gave the repairs a truer view, but the routes' detours are larger than what
they mend (C11 against C10). ``ECO_ROUTE_ADJUSTMENT`` keeps back 15% of every layer in the incremental
route, in place of the full flow's 65%, 50%, 15% and 15%; it changed the first route little (C13 against
C10). The compact cones give fewer crossings but more endpoints that miss (TNS -38 to -50 against -8 to
-12).

C16 and C17: nets round the SRAMs
----------------------------------

``ECO_C_DETOUR=1`` finds, after the new cells are placed, each net that the patch made or gave a load
whose loads lie on the far side of an SRAM from its driver, with both within the SRAM's width, and moves
those loads behind two buffers beside the SRAM's nearer end, one level with the driver and one level with
the loads; an end with no room to the core's edge (the SRAMs by the west edge) is not taken. Each part of
such a net is then as long as its route can be, and the repairs see it. In C16, with compact cones and the
guard, 58 nets took 116 buffers; after electrical repair the estimates read -1.230 ns (C10 -0.636), as
the detours now count, and sizing brought them to +0.005 ns with the guard. Its first route read -0.491 ns,
the best first route of revision C (C9 -2.721, C10 -1.432), on B's ``coder_length_vlc[22]`` from the clk
reset synchroniser's ``stage2``, a net of B that carries new loads (0.189 pF); no withdrawal cone is worst
any more. Without compact cones (C17) the first route read -1.454 ns with TNS -4.22 and 22 slew pins.

C16's rounds
------------

C16 went on with B's ECO script as C's rounds run it (``ECO_SETUP_GUARD=1`` set in them too), in its own
folder, and its finish and GDS were made from the better of its rounds' databases.

.. list-table::
   :header-rows: 1

   * - Step of C16
     - Setup (ns)
     - Notes
   * - round 1, first route
     - -0.491 (TNS -26.14)
     - 916 cells added, 161 removed (1.08% of B's instances); 75 pins over the routed nets' limits
   * - round 2, after repair (estimates, guard counted)
     - +0.020
     - 52 added, 26 resized, 13 of B's resizes sent back
   * - round 2, routed
     - -0.114 (TNS -0.11)
     - 1 endpoint, coder 2's ``all_dropped_held``; 2 pins over 0.9 ns (1.46 ns, one net of
       ``eco_c_cell_1174``)
   * - round 3, after repair (estimates, guard counted)
     - 0.000
     - 6 added, 12 resized
   * - round 3, routed
     - -0.687 (TNS -1.69)
     - 3 endpoints of coder 2; 9 pins over 0.9 ns, worst 1.20 ns

The third round ended worse than its input, as the fourth rounds below did, so C's flow now runs one
repair round after the patch, and C16's layout is its second-round database with the finish and GDS made
from it. Its worst path (runs/c16_timing.txt) goes from coder 2's ``magsgn_valid`` through the two
buffers that took its net round the SRAM pair (``eco_c_detour_1703`` and ``_1704``, 0.107 and 0.110 pF)
and 18 cells of the patch; no net on it is over 0.11 pF. In the picture (runs/c16_cells.png; the patch's
cells red, new flops green, path ends yellow) coders 0 and 2 each stand in one cluster beside their
counters, where C9's cells were strung across the coder, and the detour buffers stand at the SRAMs' ends.

.. image:: c16_cells.png

C16's sign-off (``signoff run signoff/lanarkite_ra_c.toml -j 6``, runs/c16_signoff.txt): SIGNOFF OPEN,
with 28 checks passing and three open under their pending rows. Setup at the slow corner reads -0.114 ns
on coder 2's ``all_dropped_held``, 1 of 25,093 endpoints, as the flow's extraction did. Two pins are over
the 0.9 ns data slew limit at 1.462 ns: ``eco_c_cell_1174`` (``nor4_1``) by the input buffer drives one
load 25 um away through 241 um of route. The third is the record row. Hold reads +0.029 ns, power
120.53 mW, cell area 1.6944 mm2; frozen, equivalence, the bench (16 of 16), gate-level simulation (24 of
24), mutants (the known ``read_pending`` survivor, doc/verification.rst), LVS, routing, DRC, antennas
and IR drop pass. C's own checks pass (runs/c16_own_checks.txt): ECO 1.26% of B's instances (1,085
added, 161 removed, 7 resized), hold cells 0.67% of cell area, clk insertion 2.122 ns with skew 0.394 ns
at the slow corner (C9: 2.244 and 0.536 ns), scan shift and four-state reset.

C18: a last round on C16
------------------------

C18 ran B's ECO script once more on C16's database, without the guard and without buffering for setup,
so that only the one endpoint and the one net that miss were repaired: it sized two drivers on the routed
wires and buffered one net beside its driver, and sizing for setup reached +0.068 ns on estimates (6 cells
added, 5 resized). Routed, it read -0.537 ns (TNS -1.29) on coder 2's ``all_dropped_held`` and
``drop_flag[1]``, with 3 pins over the slew limit at 1.30 ns on the net of ``eco_c_cell_183``, the net
that C16's third round also left at 1.20 ns. Its route was not kept.

C14 and C15: a fourth round on C9
---------------------------------

C14 ran the fourth round (``flow/eco_b.tcl`` as C's rounds run it) on C9's third-round database. It read
-0.773 ns and 7 pins over 0.765 ns on the routes, sized one driver and buffered one net beside its driver,
and repaired setup to +0.005 ns on estimates with 18 cells added and 9 resized. Routed, it read -4.084 ns
(TNS -27.27) on coder 2's ``all_dropped_held`` with 30 pins over the slew limit: the nets that it touched,
and their neighbours, routed at 0.06 to 0.21 pF.

C15 ran the same round on the same database with ``ECO_ROUTE_ADJUSTMENT=0.15``. It made the same repair
(+0.005 ns on estimates) and routed at -2.837 ns (TNS -14.58) on coder 2's ``all_dropped_held``, with 25
pins over the slew limit. Both fourth rounds end far below their input, so the flow keeps two repair rounds
after the patch, as in C9, and C9's data slew miss stays open.

What this decides
-----------------

- Coder 2's withdrawal cone joins registers on both sides of the SRAM pair ``u_sb0`` and ``u_sb1``, and
  its nets across the pair go round it, about 800 um further than the distance that the placement and
  the estimates see. Buffered at the pair's end before the repairs (``ECO_C_DETOUR``), and with the
  cones held together (``ECO_C_COMPACT``), the first route read -0.491 ns where C9's read -2.721.
- Each ECO round routes its changed nets again, and in the coders' crowded strips beside the SRAMs some of
  those routes run 3 to 5 times the distance between their pins, so that a round's outcome is not what it
  repaired to: C10's second round went from -1.432 to -3.640 ns, C16's third from -0.114 to -0.687 ns,
  and C14's fourth from -0.773 to -4.084 ns. C's flow now runs one round after the patch. A round that is
  kept only when its route ends better than its input is not in the flow.
- ``C_ECO_OPTIONS`` holds C16's options by default (compact cones, detour buffers, the setup guard);
  renewed nets and the route adjustment stay off.
- C16's last violations (one endpoint, one net) stay open. A round that sizes only the paths that miss,
  as C18 did, routes its few nets again into the same crowded strip and ends worse; what is left wants an
  ECO that reroutes no net but those it changes, or room in the strip.
- Not run here: C's views, ``make gds-c`` from an empty folder with these options (C16 ran its stages
  in folders of its own, with the flow of ``d91d95c``, whose scripts differ from the committed ones in
  comments and in the Makefile's number of rounds), and ``make signoff`` with all three revisions.
