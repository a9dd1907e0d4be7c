Revision C, the route mend: runs C19 and C20
============================================

Figures are at the slow corner for setup and the fast corner for hold, from the flow's own extraction
(``flow/extract_corners.tcl``, capacitance scaled as sign-off scales it) timed with B's constraints,
unless a line names the sign-off command. Both runs have B22's final database as their base and the patch
``eco/rtl_c.patch`` of ``5a3cfb4``, as C16 had (runs/revc_fourth_eco.rst).

What C16 left
-------------

C16's repair round read +0.020 ns and no pin over the slew limit on estimates, and -0.114 ns with 2 pins
over 0.9 ns (1.462 ns) once routed: the round judged the nets that it changed on placement estimates, and
the incremental route took some of them round the coders' SRAMs. One more round ended worse every time it
was tried (C16's third round, C18), since a round repairs on estimates again and routes again every net
that it touches. Nothing in C's flow judged the round's own routes and mended what they left without
routing other nets again.

The route mend
--------------

``flow/route_mend.tcl`` is a pass on a routed database. It extracts its input, reads it with its
extracted wires and judges it: pins over the data slew limit less B's 15% route margin (0.765 ns), over
the capacitance or fanout limits, and setup under a 0.1 ns target. It then changes cells only where the
extracted wires stay valid:

- On the worst path of each endpoint under the target, each cell is tried one size up and timed on the
  extracted wires, and the trial that gains the endpoint most is kept, until the endpoint meets the target
  or no trial gains. A trial is kept only if the worst setup slack and the TNS do not fall, no pin goes
  over 0.765 ns, and hold keeps its 30 ps margin. Registers, clock gates, macros and the clock tree keep
  their masters; a cell of B that legalization would move goes back to its old master and is not tried again.
- Drivers of the nets over 0.765 ns are sized up while the nets keep their extracted wires, and a net
  still over at its driver's largest size is buffered along its own route (``flow/rebuffer.tcl``, as B's
  rounds use it on their inputs).

Only the nets of the changed cells lose their wires, and the incremental route runs with
``-allow_congestion``, in which the router routes no other net again. The next pass judges that route.
The Makefile runs passes from C's repair round (``6_eco_r2.odb``) until one finds nothing to mend or
changes no cell, at most four that mend and a fifth that only judges (``MEND_PASSES = 5``), and
``6_eco.odb`` is the last pass's database.

C19: the mend on C16's round-2 database
---------------------------------------

C19 ran the passes on C16's second-round database at 4 threads, in a folder of its own. Its first pass
had a setup step that compared a path's slack in seconds with a target in ns, so it sized nothing for
setup; the mend of ``b153643`` has that mended and the 0.1 ns target, where C19 ran with 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Pass of C19
     - Input, extracted: setup (ns), pins over 0.9 / 0.765 ns
     - Mend
     - Judged on the kept wires
   * - 1
     - -0.114; 2 / 18
     - 3 drivers sized up, 1 net rebuffered (13 wires removed)
     - -0.114; 0 / 2
   * - 2
     - -0.039; 0 / 0
     - 2 cells sized up for setup (4 wires removed)
     - +0.056
   * - 3
     - -0.022; 0 / 0
     - 1 cell sized up for setup (2 wires removed)
     - +0.094
   * - 4 (judge only)
     - +0.116; 0 / 0
     - nothing to mend
     -

Hold stayed at +0.029 ns throughout. Pass 2's own routes read 0.078 ns under its judgement on the kept
wires, and pass 3's 0.022 ns over it; the target of the committed mend (0.1 ns) covers that spread.

C20: ``make gds-c`` from an empty folder
----------------------------------------

C20 is ``make -o build/lanarkite_ra_b/final.gds gds-c`` with an empty ``build/lanarkite_ra_c``, then
``make views-c`` and C's sign-off. ``-o`` keeps B's final GDS as it stands: B's ECO stamp had changed
since B22, because ``flow/eco_b.tcl`` gained revision C's options, so B's stages were run again apart, from
A's final database with the committed flow at 4 threads (run B23). B23's databases after each round, its
final database, DEF and netlist are byte for byte B22's, and its GDS differs only in the dates of its
records; B's stamp in the build folder was set to B23's.

The first call of ``make gds-c`` was stopped after C's first round, to let the Makefile of ``b153643``
take the round's output apart from the mend's. Make deleted the round's database as it stopped, and the
second call made the round again; source copies, synthesis and the patch came from the first call. Both
C rounds gave databases byte for byte C16's (``6_eco_r1_1.odb`` and ``6_eco_r2_1.odb``, the routes
before the antenna step), so C20's mend began where C19's did.

.. list-table::
   :header-rows: 1

   * - Stage of C20 (8 threads)
     - Setup (ns)
     - Pins over 0.9 / 0.765 ns
     - Time
   * - C's round 1 (``flow/eco_c.tcl``)
     - as C16 (first route -0.491)
     -
     - 23 min
   * - C's round 2, routed
     - -0.114 (TNS -0.114)
     - 2 / 18
     - 18 min
   * - mend pass 1: 7 cells sized up for setup (to +0.105 ns on the kept wires), 3 drivers sized up, 1 net
       rebuffered; 1 cell added, 10 resized, 28 wires removed
     - routed: +0.166 (TNS 0)
     - 0 / 0
     - 9 min
   * - mend pass 2
     - nothing to mend
     -
     - 1 min
   * - finish and GDS
     -
     -
     - 2 min

Hold read +0.029 ns before and after the mend. The 7 setup resizes lie on coder 2's
``all_dropped_held`` cone: B's ``fanout47882`` (buf_1 to buf_2) and ``fanout47879`` (to buf_16), the
detour buffers ``eco_c_detour_1700`` (to buf_16) and ``eco_c_detour_1704`` (to buf_8), and three gates of
the patch. The slew mends sized ``eco_c_cell_1174`` (C16's 1.462 ns net, nor4_1 to nor4_2),
``eco_c_cell_161`` and ``eco_c_cell_187``, and buffered ``eco_c_net_188``, whose driver (an xor2_1) has
no larger size, along its 230 um route.

C20's sign-off
--------------

``make views-c`` wrote C's LEF, Liberty at the three corners, SPEF and SDC, a session for each. C's
sign-off (``signoff run signoff/lanarkite_ra_c.toml -j 6 --record``, runs/c20_signoff.txt) gives SIGNOFF
PASS for ``lanarkite_ra_c``, 30 groups passed, with signoff/pending holding no row of C. Its figures, now
C's rows of runs/signoff.csv: setup +0.166 ns (+0.16569) at the slow corner, hold +0.029 ns at the fast
corner, no pin over the 0.9 ns data slew limit in either mode, power 120.54 mW, cell area 1.6945 mm2,
wire 5.727 m, 71,784 cells after synthesis, 270 cycles a block on the bench; frozen, equivalence against
the patched RTL, LVS, DRC, antennas, IR drop, the bench (16 of 16), the gate-level bench (24 of 24),
coverage and mutants pass. The record group was not applicable in that run, since it wrote the figures; a second run of the command
(without ``--record``, on ``f928af8``) gives SIGNOFF PASS with 31 groups passed, the record group's 16 figures
within 2% of those rows.
The flow's extraction of ``6_eco.odb`` read the same setup and hold (runs/c20_timing.txt).

``make own-checks-c`` passes (runs/c20_own_checks.txt): ECO share 1.26% of B's instances (1,086 added,
161 removed, 7 resized), cell area +0.72% against B, hold cells 0.67% of the cell area, ``clk`` insertion
1.728 to 2.122 ns with 0.393 ns of skew at the slow corner and 0.775 to 0.984 ns at the fast one,
``ring_clk`` 1.077 to 1.194 ns, scan shift through the eight chains and the four-state reset check.

The picture (runs/c20_cells.png, ``scripts/eco_c_picture.tcl`` and ``.py`` on ``7_final.odb``) shows C's
new cells in red, its new flops in green and the SRAMs in blue.

What this decides
-----------------

- A repair round's routed result is now judged on its own extraction, and what its routes leave over the
  limits or short of setup is mended by sizing on the extracted wires and by buffers along a net's own
  route, with only the changed cells' nets routed again. On C's round it took setup from -0.114 to
  +0.166 ns and the pins over 0.9 ns from 2 to 0, in one pass of 11 cells.
- C's layout is made by the committed ``make gds-c`` (C20), and its first two stages repeat C16's exactly.
  C is signed off there: SIGNOFF PASS, with C's own checks passing.
- B's layout repeats exactly with the committed flow (B23).
- Not run: ``make -j3 signoff`` of the three revisions from an empty folder, and a release with C.
