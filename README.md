# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout of run G15](runs/g15_layout.png)

The picture is run G15, revision A's routed design, drawn by `scripts/layout_image.py`: SRAMs in blue,
standard cells in tan, Metal5 wiring in green and the TopMetal1 straps in red. Column W on the left holds
the header memories PS0, HB and PS1, the input halves IB0 and IB1 and MD; column C holds the three coder
tiles, with 20 um between neighbouring coders' SRAMs; the output logic is in column E. The clock tree is
drawn in runs/g7_clock_tree.png.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). The changes since, each with its
reason from a report or a review finding (doc/design_review.rst), are: registered counter increments
(`c0b92cd`, global-route timing in G3); the selection loop in one cycle with its length-independent
values prepared in three registered steps, and blocks started by free halves rather than two free
coders (C2 to C4, G8's worst path); the rate predictor's cost reads dropped by a restart (the framing
run); the coders' running length sum and over-2048 test registered a cycle ahead (G12's placement); and
the histograms' lane counts registered at capture (W4, after G13).

**Status: revision A is signed off (SIGNOFF PASS in run G15); revision B is not (SIGNOFF FAIL in B15 and B16 on one item, electrical).** G15
(runs/eighth_full_pass.rst) is the flow of commit `942b0f4`: G14, a `make -j3 signoff` in a clean checkout
of `a882a59` with an empty build folder, gave A's stages through the first ECO round (their inputs are
unchanged at `942b0f4`, whose first round differs only in file names), and G15's own `make -j3 signoff`
ran the second ECO round, GDS, views and the sign-off of both revisions. In G14, A's sign-off missed only
20 slew pins (worst 1.229 ns) and one clock pin (160.5 ps at typical), all on nets that the ECO had routed
again; the second ECO round reads its first round's own routes and repairs them. In G15 setup is met by
+0.181 ns at the slow corner and hold by +0.050 ns at the fast corner, and every item of the command passes,
DRC, LVS, routing, IR drop and the function checks included, together with the own clock, scan, reset and
guide checks. Revision B on G15's A passes every other item of its command (B15: 30 of 31 groups), setup with
0.25 ns uncertainty (+0.225 ns), hold with 60 ps in both modes (+0.0275 ns), clock slew, frozen logic and
tree, and changes 0.39% of A's instances, but two pins stay just over its 0.9 ns slew limit (0.911 ns).
A third round of B's ECO (B16, commit `785b664`) leaves one (0.917 ns). Excerpts are in
runs/g15_signoff.txt and runs/b15_signoff.txt.
Release 1.0 is commit `9416f5d` (tag `release-1.0`), with G8 as its record (runs/fifth_full_pass.rst),
released with open items, not signed off. Release 1.1 is commit `7d078ef` (tag `release-1.1`), with G15 as its record: revision A signed off, revision B open on its slew limit.

## Targets and results

### Release 1.1 (run G15)

The layout figures are G15's sign-off (build/lanarkite_ra/signoff_a.log and
build/lanarkite_ra_b/signoff_b.log of that run, excerpts in runs/g15_signoff.txt and
runs/b15_signoff.txt), at the slow corner with hold at the fast corner; the stage figures are G14's. The
throughput cases come from the bench targets on `d99d761`, whose RTL G14 and G15 implement.

| Target | Limit | Figure | Run |
|---|---|---|---|
| Throughput, sign-off bench (worse of workload and burst) | 272 cycles a block | 270 | `signoff` bench in G15 |
| Throughput, three and four coders | 272 | 270 workload and burst | `make coders` on `d99d761` |
| Throughput, two coders | 272 | 270 workload, 303 burst (miss, open in the specification) | `make coders` on `d99d761` |
| Throughput, stall content | 272 | 332 (miss, open in the specification) | `make stall` on `d99d761` |
| Selection loop | one cycle from the coders' lengths to the next block's base and budget | one cycle | doc/spec.rst, bench |
| Bench, coverage, mutants, gate-level bench | pass | pass: 16 of 16, 3 of 3, 2 of 2, 24 of 24; the one mutant survivor (`read_pending` in the 256x32 wrapper) no input can kill under the kit's model (doc/verification.rst, Mutants) | `signoff` in G15 |
| Four-state reset check, scan shift | pass | pass | own checks in G15 |
| SDC, exceptions, constrained endpoints | pass | pass (13 exceptions, 354 excepted endpoints) | `signoff` in G15 |
| Setup, placement and clock tree (estimates) | 0 | +0.189 and +0.218 ns | G14 |
| Setup, first global route, and after repair there | 0 | -2.637 ns, then -0.083 ns (hold +0.029 ns) | G14 |
| Setup and hold, routed and extracted (first ECO round's input) | 0 | -0.495 ns, hold -0.031 ns | G14 |
| Setup, sign-off (extracted, both modes, every corner) | 0 | +0.181 ns at slow (`first_of_tile` to `budget[9]`) | `signoff` in G15 |
| Hold, sign-off | 0 | +0.050 ns at fast | `signoff` in G15 |
| Slew, capacitance, fanout | 1.2 ns, fanout 8 | pass (G14: 20 slew pins over, worst 1.229 ns) | `signoff` in G15 |
| Clock slew, port skew (`clocks`) | 150 ps, 0.5 ns | pass (G14: one pin at 160.5 ps) | `signoff` in G15 |
| Clock insertion and skew, clk | 3.0 and 0.6 ns | 1.696 to 2.105 ns slow (skew 0.408), 0.771 to 0.980 ns fast (0.209); ring_clk 0.119 and 0.082 | `scripts/clock_targets.tcl` in G15 |
| Routing, LVS, DRC (kit deck), antenna | clean | pass | `signoff` in G15 |
| Power, IR drop | 3% per rail | 113.8 mW; ir pass | `signoff` in G15 |
| Equivalence, RTL netlist, crossings, structure, grid, macros | pass | pass | `signoff` in G15 |
| Record (main figures within 2% of runs/signoff.csv) | pass | pass, against figures recorded from G14 | `signoff` in G15 |
| Cells | 64,000 (planned size at the first synthesis) | 71,212 after synthesis (1.176 mm2), 64.3% utilization in the final layout | G14, `scripts/clock_targets.tcl` in G15 |
| Revision B: setup with 0.25 ns uncertainty, hold with 60 ps | met | setup +0.225 ns at slow; hold +0.0275 ns at fast in both modes, shift-mode scan_en launch included | `signoff` in G15 |
| Revision B: slew 0.9 ns, clock slew 0.6 ns | 0.9 ns | 2 pins over at slow (worst 0.911 ns; B14: 70, B13: 28), 1 in B16 (0.917 ns) (miss); clock slew passes | `signoff` in G15 |
| Revision B: ECO size, frozen A | 4% of instances, A kept | 384 of 98,569 instances (0.39%), hold cells 0.66% of cell area; frozen passes; clk skew 0.411 ns slow on A's kept tree | `signoff` and own checks in G15 |
| Revision B: verdict | SIGNOFF PASS | SIGNOFF FAIL, electrical only (B15; B16 the same) | `signoff` in G15 |

### Release 1.0 (run G8)

The figures below are from run G8 (runs/fifth_full_pass.rst, `build/lanarkite_ra/signoff_a.log`
and `build/lanarkite_ra_b/signoff_b.log` of that run, excerpts in runs/g8_signoff.txt and
runs/g8_b_signoff.txt), on the RTL of release 1.0. Outline 2330 by 1800 um (4,194,000 um2).

| Target | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Throughput | 272 cycles a block | 269 on the workload run; 279 on bursts of 2 KB and 0.3 KB blocks; 290 with two coders | as A (same RTL) | bench `test=workload` in `signoff`; `make burst`, doc/verification.rst |
| Bench, coverage, mutants, gate-level bench | pass | pass | pass | `signoff` |
| Equivalence, crossings, structure, netlist against RTL (`rtl`) | pass | pass (all 11,903 registers matched) | pass | `signoff` |
| Frozen logic, tree, pins, outline, placement (B) | kept | | pass | `signoff` frozen |
| Clock insertion delay | 3.0 ns | clk 1.716 to 2.318 ns slow, 0.752 to 1.009 ns fast; ring_clk under 1.18 ns | clk 1.720 to 2.330 ns slow, 0.754 to 1.013 ns fast (A's tree kept) | `scripts/clock_targets.tcl`, `scripts/eco_b_checks.tcl` |
| Clock skew | 0.6 ns | clk 0.602 ns slow (miss), 0.257 ns fast; ring_clk 0.059 and 0.079 ns | clk 0.609 ns slow (miss), 0.259 ns fast; ring_clk 0.055 and 0.077 ns | as above |
| Clocks at ports, clock slew (`clocks`) | port skew 0.5 ns, slew 150 ps | pass | pass | `signoff` |
| Hold cells (revision B) | under 10% of cell area | 0.71% | 0.73% | own checks |
| ECO size (revision B) | 4% of instances | | 0.25% (234 of 95,200) | `flow/eco_b.tcl`, `scripts/eco_b_checks.tcl` |
| Cells | 64,000 (the planned size corrected at the first synthesis of three coders, about 12,400 cells each) | 67,538 after synthesis | as A, with B's buffers | `signoff` size |
| Utilization at RTL freeze | 54% | 54% (63.2% in the final layout) | | `scripts/clock_targets.tcl` |
| Global route | no overflow | none | | G8 |
| Placement, grid, macros | pass | pass | pass | `signoff` |
| Detailed routing, LVS, DRC | clean | pass | pass | `signoff` |
| Antennas | clean | 0 nets over the ratio | 0 nets | `signoff` |
| Timing, both modes and corners | met | setup -0.405 ns (4 endpoints, selection loop); hold met | setup -0.680 ns (7 endpoints); hold met with 60 ps | `signoff` slack |
| Slew, capacitance, fanout | 1.2 ns (B: 0.9 ns) | 87 slew misses at slow (worst 1.641 ns), 1 at typical, 1 at fast; capacitance and fanout pass | 454 slew misses at slow (worst 1.719 ns), 15 at typical, 4 at fast | `signoff` electrical |
| Power and static IR drop | 3% per rail | pass (112.1 mW) | pass | `signoff` |

Figures from placement, the clock tree or global routing rest on estimated wires, and are estimates until
the routed design is extracted. The SRAM timing comes from the kit's Liberty views of each corner.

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
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make eco`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes). `make eco` repairs the routed database on its extracted wires and routes the changed nets again, in two rounds (`6_eco_r1`, then `6_eco` from the first round's own routes, where registers on an upper clock net over the slew target also move to a leaf buffer) |
| `make views` | Hand-off views of the final database: LEF abstract, Liberty at the slow, typical and fast corners, SPEF of each corner, and the SDC of each mode |
| `make eco-b`, `make gds-b`, `make views-b` | Revision B: `flow/eco_b.tcl` on A's final database (`ECO_B_BASE`, by default `build/lanarkite_ra/7_final.odb`) into `build/lanarkite_ra_b/`, in three rounds (a later round with nothing to repair keeps its input), then its finish, GDS and views, at 4 threads (`B_THREADS`) |
| `make handoff` | Both revisions' views, each beside a copy of its GDS and netlist, and B's ECO script (doc/integration.rst) |
| `make -j3 signoff` | Every stage of A to GDS; then, side by side, `signoff run signoff/lanarkite_ra.toml` with A's own checks (log `build/lanarkite_ra/signoff_a.log`), and B's ECO on A's final database with `signoff run signoff/lanarkite_ra_b.toml` and B's own checks (log `build/lanarkite_ra_b/signoff_b.log`); the hand-off views of both. Fails if either revision fails. Hours |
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

- Throughput: with two coders the burst case gives 303 cycles a block, since four segment halves absorb
  runs of two 2 KB blocks and the case has runs of four (doc/spec.rst, "Throughput"); the stall run gives
  332, on content that the specification lists as open. Three and four coders give 270.
- Setup is still lost between placement and the first global route: 2.8 ns in G14 (+0.189 to -2.637 ns),
  where the block start's fan-out and the coders' length paths cross the passage beside IB1
  (runs/placement_walls.rst). Repair on global-route wires and the two ECO rounds recover it, at the cost
  of run time.
- G15 is not one `make` from an empty folder: its stages up to A's first ECO round are G14's, whose inputs
  `942b0f4` leaves unchanged. A clean `make -j3 signoff` of the present commit has not been run end to end.
- B14's sign-off process was killed by the kernel for memory, with G15's runs beside it, after its
  mutants item; its drc, rtl, goals and record items did not run.
- A's ECO moves registers off an upper clock net only in its second round, and only G15 has run it. B's
  third ECO round (`785b664`) has run only as B16, on copies of G15's A and of B15's first two rounds.
- Revision B misses its 0.9 ns slew limit at one pin in B16 (0.917 ns) and two in B15 (0.911 ns), after
  three attempts (signoff/pending).
- Shift-mode hold is repaired after the tree and after global routing, each in a session of its own, since
  the shift constraints cannot be read beside the functional ones. The ECOs have no shift-mode repair; B's
  ECO sees scan_en's shift-mode launch through a second min input delay (runs/eighth_full_pass.rst).
- The coder SRAMs in column C stand 20 um apart. `make macro-edge-drc` finds no kit DRC marker
  within 5 um of their facing edges, where the abutted placement of G6 gives 1,288 M2.b at each edge
  (runs/coder_sram_edges.rst). Where G6F's 516 NW.b1 markers lay is not found, and that check leaves out
  the kit's extra rules.
- The cell count is the planned size corrected at the first synthesis (64,000 for three coders); the
  requirements' 32,000 was the estimate before it. The one-cycle loop and the prepare steps bring it to
  71,212 (G14's synthesis).
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
