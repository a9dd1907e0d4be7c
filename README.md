# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout of run G17](runs/g17_layout.png)

The picture is run G17, revision A's routed design, drawn by `scripts/layout_image.py`: SRAMs in blue,
standard cells in tan, Metal5 wiring in green and the TopMetal1 straps in red. Column W on the left holds
the header memories PS0, HB and PS1, the input halves IB0 and IB1 and MD; column C holds the three coder
tiles; the output logic is in column E.

Three revisions share the floorplan. Revision A is the block as the flow builds it, and ships frozen.
Revision B (`lanarkite_ra_b`) is the hold and transition ECO on A's final database (60 ps hold
uncertainty, 0.9 ns data transition). Revision C (`lanarkite_ra_c`) is a functional ECO on B's final
database that drops a finer candidate whose write queue falls behind, so that dense content keeps the
block rate (doc/spec.rst, "Early drop"); its RTL and bench changes are the patches in `eco/`.

## Status

Revisions A and B are signed off at release 1.2, commit `196aa10` (tag `release-1.2`): SIGNOFF PASS for
`lanarkite_ra` in run G18 and for `lanarkite_ra_b` in run B20, with both revisions' own checks passing.
Revision C is signed off in run C20, on `eco/rtl_c.patch` of `5a3cfb4` and the flow of `b153643`: SIGNOFF
PASS for `lanarkite_ra_c`, 31 groups passed with the record's figures, and C's own checks pass (runs/revc_route_mend.rst,
runs/c20_signoff.txt). C20 is `make gds-c` from an empty folder, then `make views-c` and C's sign-off. The
patch carries the early drop, the two RTL mends of revision C (doc/integration.rst, "Known defects of
revisions A and B"), a register on the withdrawal of the stall request and the backlog in one sum; its
bench passes and shows both mends. C's flow holds each coder's new cones together, buffers the patch's
nets that cross an SRAM at the SRAM's end, repairs the patch's endpoints to a 0.4 ns setup guard band in
one round, and then mends what that round's routes leave, judged on their own extraction, routing again
only the nets of the cells that it changes. The C column below is C20's.
The bench's framing and reset_clk records put a restart and a reset where headers wait in HB
(doc/verification.rst, "Headers waiting in HB"). With them, each revision's layout made again from an empty
folder passes its sign-off command with the figures above: SIGNOFF PASS in runs G21 (A), B24 (B) and C21 (C),
runs/headers_in_hb.rst. There is no release 1.3 yet. The releases and their tables are in runs/index.rst.

| Target | Limit | Revision A | Revision B | Revision C |
|---|---|---|---|---|
| Throughput, sign-off bench | 272 cycles a block | 270 (G18) | 270 (B20) | 270, with dense content in the workload run (C20) |
| Throughput, stall and dense content | 272 | 332 and 301 (miss; `make stall` on `d99d761`, and the dense case run on A's RTL) | as A | 270 and 270, no block sent empty by the rule (`make dense-c` on `5a3cfb4`) |
| Throughput, all lanes dense | 272 | 279 with 3 coders (doc/verification.rst), 2 and 4 not run | as A | 278, 275 and 273 with 2, 3 and 4 coders (miss; `make lanes-c NUM_CODERS=N` on `bb74c1b`) |
| Throughput, two coders, burst | 272 | 303 (miss, open in the specification; `make coders` on `d99d761`) | as A | 303 (`make coders-c` on `5a3cfb4`) |
| Bench, coverage, mutants, gate-level bench | pass | pass (G18) | pass (B20) | pass: 16 of 16, 3 of 3, 2 of 2, 24 of 24 (C20) |
| Setup, sign-off, slow corner | 0 | +0.181 ns (G18) | +0.257 ns with 0.25 ns uncertainty (B20) | +0.166 ns with 0.25 ns uncertainty (C20) |
| Hold, sign-off, fast corner | 0 | +0.050 ns with 40 ps (G18) | +0.030 ns with 60 ps (B20) | +0.029 ns with 60 ps (C20) |
| Data slew, capacitance, fanout | 1.2 ns (B, C: 0.9 ns) | pass (G18) | pass, worst 0.75 ns (B20, B19) | pass, no pin over 0.765 ns on the flow's extraction (C20) |
| Clock slew | 150 ps at the pins; 0.6 ns | pass (G18) | pass (B20) | pass (C20) |
| Clock insertion and skew, clk | 3.0 and 0.6 ns | 2.105 ns, skew 0.408 ns slow (G18) | skew 0.405 ns slow (G18) | 2.122 ns, skew 0.393 ns slow (C20) |
| Routing, LVS, DRC, antennas | clean | pass (G18) | pass (B20) | pass (C20) |
| Power, static IR drop | 3% per rail | 113.8 mW, pass (G18) | 114.0 mW, pass (B20) | 120.5 mW, pass (C20) |
| Equivalence, frozen design | pass | pass (G18) | pass, frozen A (B20) | pass against the patched RTL, frozen B (C20) |
| ECO size, hold cells | 4% of instances; under 10% of cell area | | 0.88%; 0.67% (G18) | 1.26% against B; 0.67% (C20) |
| Scan shift, four-state reset | pass | pass (G18) | pass (G18) | pass (C20) |
| Cells after synthesis | 64,000 | 71,212 (G17, G19) | as A | 71,784 (the synthesis of C9, C16 and C20) |

A's and B's stage figures were rebuilt on a new machine in G19 and B21 and equal release 1.2's. Figures
from placement or global routing rest on estimated wires. The SRAM timing comes from the kit's Liberty
views of each corner. Use revision B where the content stays within doc/integration.rst's bounds, and C
where the content is dense (doc/spec.rst, "Early drop in revision C"); C is not yet in a release.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the four-state reset check, the flow through placement, the floorplan check and `signoff --early` on the placed database. 21 minutes from a clean copy with an empty HOME and 4 flow threads (commit 36d8387); the function part alone took 28 minutes at 2 jobs on `d99d761` |
| `make bench`, `make model` | The testbench with Verilator, and the reference model's own checks |
| `make burst`, `make coders`, `make stall` | The testbench's burst run alone (groups of 2 KB and 0.3 KB blocks, also played by the sign-off bench's workload run); workload and burst at NUM_CODERS = 2, 3 and 4, each in its own build; the stall run, content that stalls the coders (open in the specification) |
| `make bench-cases` | The bad inputs and mutant patches in `tests/cases/`, each of which must make its bench run fail |
| `make header-counts` | The framing and reset_clk runs with a print of the count of headers waiting in HB at each reset and restart, which the bench cannot see at the ports (doc/verification.rst, "Headers waiting in HB") |
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make eco`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes). `make eco` repairs the routed database on its extracted wires and routes the changed nets again, in two rounds (`6_eco_r1`, then `6_eco` from the first round's own routes, where registers on an upper clock net over the slew target also move to a leaf buffer) |
| `make views` | Hand-off views of the final database: LEF abstract, Liberty at the slow, typical and fast corners, SPEF of each corner, and the SDC of each mode |
| `make eco-b`, `make gds-b`, `make views-b` | Revision B: `flow/eco_b.tcl` on A's final database (`ECO_B_BASE`, by default `build/lanarkite_ra/7_final.odb`) into `build/lanarkite_ra_b/`, in three rounds (a later round with nothing to repair keeps its input), then its finish, GDS and views, at 4 threads (`B_THREADS`) |
| `make bench-c`, `make dense-c`, `make lanes-c`, `make coders-c`, `make bench-cases-c` | Revision C's bench (the RTL and bench with `eco/rtl_c.patch` and `eco/bench_c.patch`): the sign-off runs of `design_c.json`; the stall, dense and tail cases; the all-lanes case (C's residual miss); workload, edges and coders at 2 to 4 coders; and C's bad inputs |
| `make backlog-miter` | SAT proof that revision C's backlog next state in the patch's form equals its first form (the expressions copied into `tests/cases/backlog_next_miter.sv`, not read from the RTL), and that a swapped select fails it |
| `make src-c`, `make synth-c`, `make eco-c`, `make gds-c`, `make views-c` | Revision C: the patched copies of rtl/ and tb/, their synthesis with A's settings, `flow/eco_c.tcl` on B's final database and one repair round into `build/lanarkite_ra_c/` at 8 threads (`C_THREADS`; the round may also buffer where sizing leaves a setup miss; `C_ECO_OPTIONS` names the options of runs C10 to C17, by default compact cones, nets buffered round the SRAMs and a 0.4 ns setup guard band, runs/revc_fourth_eco.rst), then the route mend (`flow/route_mend.tcl`: passes that judge the round's routed result on its own extraction, size cells and buffer nets along their routes where it misses setup or the slew limit, and route again only the changed cells' nets, until a pass finds nothing to mend; runs/revc_route_mend.rst), finish, GDS and views. `make src-c` makes the bench copy that C's sign-off reads |
| `make own-checks-c`, `make eco-c-cases` | C's scan shift, four-state reset check, ECO size, hold cells and clock targets, and their bad inputs |
| `make handoff` | The three revisions' views, each beside a copy of its GDS and netlist, B's ECO script, and C's ECO script with the patches of `eco/` (doc/integration.rst) |
| `make -j3 signoff` | Every stage of A to GDS, B's ECO on A's final database and C's on B's; the sign-off command and own checks of A, B and C in turn (logs `build/lanarkite_ra*/signoff_*.log`), never two at once; the hand-off views. Fails if any revision fails. Hours, and not yet run end to end with C |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, clock and ECO targets, the kit's DRC deck where coder SRAMs face each other (`make macro-edge-drc`, half an hour on 4 cores), and every net's pins inside its global-route guides (`make guide-check`) |
| `make own-checks-b`, `make eco-b-cases` | B's ECO share, hold cells, clock targets and scan shift on B's database; and the bad inputs that each of B's checks must fail on |

`.ci/run` installs what CI uses and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC, each with a revision B file (`_b`) that sources A's and tightens it |
| `flow/` | Tcl flow: settings by stage, synthesis, floorplan, power grid, scan, placement, clock tree, routing, finishing |
| `scripts/` | own checks and the bench runner |
| `signoff/` | sign-off configuration, locked limits, the IR sources (generated by `scripts/power_sources.tcl`) and the pending list of open sign-off items |
| `runs/` | run records and the run table |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. Beyond them:

- Revision C's route mend judges a round on its routes and mends what they leave; the round itself still
  repairs on placement estimates, and its changed nets still run at up to 3 to 10 times their span in the
  coders' crowded strips beside the SRAMs (runs/revc_fourth_eco.rst). In C20 the round read -0.114 ns and 2
  pins over the slew limit once routed, and one pass of the mend (11 cells) closed both
  (runs/revc_route_mend.rst). C's options that its layout does not use, `ECO_C_RENEW_NETS` and
  `ECO_ROUTE_ADJUSTMENT`, stay in `flow/eco_c.tcl` and `flow/eco_b.tcl` and run at `b153643` through
  `C_ECO_OPTIONS`; they are not run by CI.
- The early drop's rule (doc/spec.rst and doc/design_review.rst, rows E1 to E3): a kept candidate below the
  top plane can still ask for a one-cycle stall, and candidates on which A never stalls can be dropped in
  mid-block or at the block's end. The testbench's runs that do not stall A give A's output exactly, but
  not every such content does.
- No `make -j3 signoff` from an empty folder of the three revisions. A and B's clean make of release 1.2
  was G17 and B19 (of `f5ebfdd`), and their sign-off G18 and B20; C's is C20's `make gds-c` from an empty
  C folder on B's database, which the committed flow gives again byte for byte (B23). G21, B24 and C21 made
  all three layouts from empty folders with `make gds`, `make gds-b` and `make gds-c` and ran each sign-off
  command, with G18's, B20's and C20's figures, but the own checks and hand-off views were not run with them.
  No release holds C.
- Setup is still lost between placement and the first global route: 2.8 ns in G17, as in G14 (+0.189 to
  -2.637 ns), where the block start's fan-out and the coders' length paths cross the passage beside IB1
  (runs/placement_walls.rst). Repair on global-route wires and the two ECO rounds recover it, at the cost
  of run time.
- B's ECO reaches its slew limit through its margins and its later rounds, not in one round. In B17 (and so
  in B19, whose rounds gave the same lines) round 2 left two nets over 0.9 ns that round 3 repaired: a
  driver's resize that legalization sent back twice, after which the router took the net up again and it
  rose to 1.03 ns, and a net that no round changed whose wire grew by 24% (0.753 to 0.927 ns), beyond the
  15% route margin. A repair that locks a kept resize and buffers the drivers of the nets that a round
  leaves over its limit is not in the flow (runs/ninth_full_pass.rst, B17).
- Shift-mode hold is repaired after the tree and after global routing, each in a session of its own, since
  the shift constraints cannot be read beside the functional ones. The ECOs have no shift-mode repair; B's
  ECO sees scan_en's shift-mode launch through a second min input delay (runs/eighth_full_pass.rst).
- The coder SRAMs in column C stand 20 um apart. `make macro-edge-drc` finds no kit DRC marker
  within 5 um of their facing edges, where the abutted placement of G6 gives 1,288 M2.b at each edge
  (runs/coder_sram_edges.rst). Where G6F's 516 NW.b1 markers lay is not found, and that check leaves out
  the kit's extra rules.
- The cell count is the planned size corrected at the first synthesis (64,000 for three coders); the
  requirements' 32,000 was the estimate before it. The one-cycle loop and the prepare steps bring it to
  71,212 (G14's and G17's synthesis).
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
