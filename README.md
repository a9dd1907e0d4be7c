# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout of run G17](runs/g17_layout.png)

The picture is run G17, revision A's routed design of release 1.2, drawn by `scripts/layout_image.py`:
SRAMs in blue, standard cells in tan, Metal5 wiring in green and the TopMetal1 straps in red. Column W on
the left holds the header memories PS0, HB and PS1, the input halves IB0 and IB1 and MD; column C holds the
three coder tiles, with 20 um between neighbouring coders' SRAMs; the output logic is in column E. The clock
tree is drawn in runs/g7_clock_tree.png.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). The changes since, each with its
reason from a report or a review finding (doc/design_review.rst), are: registered counter increments
(`c0b92cd`, global-route timing in G3); the selection loop in one cycle with its length-independent
values prepared in three registered steps, and blocks started by free halves rather than two free
coders (C2 to C4, G8's worst path); the rate predictor's cost reads dropped by a restart (the framing
run); the coders' running length sum and over-2048 test registered a cycle ahead (G12's placement); and
the histograms' lane counts registered at capture (W4, after G13).

**Status: both revisions are signed off at release 1.2, commit `196aa10` (tag `release-1.2`): SIGNOFF PASS
for `lanarkite_ra` in run G18 and for `lanarkite_ra_b` in run B20, with both revisions' own checks
passing.** The layout of release 1.2 was built by one `make -j3 signoff` in a fresh clone of `f5ebfdd` with
an empty build folder (runs G17 and B19; runs/ninth_full_pass.rst), and `196aa10` changes no input of the
flow: it only removes a pending row and renews runs/signoff.csv. In that run A's sign-off passed (SIGNOFF
PASS, 30 items) and B's failed on one item alone, the pending list's slew row of B, under which nothing
failed any more (the command fails a row that has nothing under it). G18 is `make -j3 signoff` of `196aa10`
in G17's build folder: every stage's inputs were unchanged by content, so no stage ran again, and A's
sign-off and own checks and B's own checks ran in full. Its B sign-off ran beside A's, and the kernel
killed it for memory after its power item; B20 is `signoff run signoff/lanarkite_ra_b.toml` of `196aa10`
alone on B19's database. Release 1.2 is therefore not one `make` from an empty folder: a clean
`make -j3 signoff` of `196aa10` itself has not been run (see "Open items"). Excerpts are in
runs/g17_signoff.txt, runs/b19_signoff.txt, runs/g18_signoff.txt and runs/b20_signoff.txt.

Release 1.0 is commit `9416f5d` (tag `release-1.0`), with G8 as its record (runs/fifth_full_pass.rst),
released with open items, not signed off. Release 1.1 is commit `7d078ef` (tag `release-1.1`), with G15 as
its record (runs/eighth_full_pass.rst): revision A signed off, revision B open on its slew limit (one pin at
0.917 ns in B16). Release 1.2 is commit `196aa10` (tag `release-1.2`), with G17 and B19 as the run that built
it and G18 and B20 as its sign-off.

## Targets and results

### Release 1.2 (runs G17 and B19, signed off in G18 and B20)

The stage figures are G17's and B19's logs (the clean run of `f5ebfdd`); the sign-off figures are G18's
(`make -j3 signoff` of `196aa10` on G17's databases, build/lanarkite_ra/signoff_a.log) and B20's (`signoff
run` of B on `196aa10` and B19's database, with B's own checks from G18's make), excerpts in
runs/g18_signoff.txt and runs/b20_signoff.txt, at the slow corner with hold at the fast corner. Each figure stands beside release 1.1's (G15 for A, B15 and B16
for B). Every figure of A equals G15's to the last digit, on the same RTL and thread counts. The throughput cases come from the bench targets on `d99d761`, whose RTL both releases
implement.

| Target | Limit | Release 1.2 | Release 1.1 | Run (1.2) |
|---|---|---|---|---|
| Throughput, sign-off bench (worse of workload and burst) | 272 cycles a block | 270 | 270 | `signoff` bench in G18 and B20 |
| Throughput, three and four coders | 272 | 270 workload and burst | same | `make coders` on `d99d761` |
| Throughput, two coders | 272 | 270 workload, 303 burst (miss, open in the specification) | same | `make coders` on `d99d761` |
| Throughput, stall content | 272 | 332 (miss, open in the specification; the content that keeps the rate is bounded in doc/integration.rst) | same | `make stall` on `d99d761` |
| Selection loop | one cycle from the coders' lengths to the next block's base and budget | one cycle | same | doc/spec.rst, bench |
| Bench, coverage, mutants, gate-level bench | pass | pass: 16 of 16, 3 of 3, 2 of 2, 24 of 24 (the one mutant survivor, `read_pending` in the 256x32 wrapper, no input can kill under the kit's model; doc/verification.rst, Mutants) | pass | `signoff` in G18 and B20 |
| Four-state reset check, scan shift (8 chains) | pass | pass in A and B | pass | own checks of A and B in G18 |
| SDC, exceptions, constrained endpoints | pass | pass (13 exceptions, 354 excepted endpoints, 62,374 timed endpoints) | same | `signoff` in G18 |
| Setup, placement and clock tree (estimates) | 0 | +0.189 and +0.218 ns | same (G14) | G17 |
| Setup, first global route, and after repair there | 0 | -2.637 ns, then -0.083 ns (hold +0.029 ns) | same (G14) | G17 |
| Setup and hold, routed and extracted (A's first ECO round's input) | 0 | -0.495 ns, hold -0.031 ns | same (G14) | G17 |
| Setup, sign-off (extracted, both modes, every corner) | 0 | +0.181 ns at slow | +0.181 ns | `signoff` in G18 |
| Hold, sign-off | 0 | +0.050 ns at fast | +0.050 ns | `signoff` in G18 |
| Slew, capacitance, fanout | 1.2 ns, fanout 8 | pass | pass | `signoff` in G18 |
| Clock slew, port skew (`clocks`) | 150 ps, 0.5 ns | pass | pass | `signoff` in G18 |
| Clock insertion and skew, clk | 3.0 and 0.6 ns | 1.696 to 2.105 ns slow (skew 0.408), 0.771 to 0.980 ns fast (0.209); ring_clk 0.119 and 0.082 | same | `scripts/clock_targets.tcl` in G18 |
| Routing, LVS, DRC (kit deck), antenna | clean | pass | pass | `signoff` in G18 |
| Power, IR drop | 3% per rail | 113.8 mW; ir pass | 113.8 mW; pass | `signoff` in G18 |
| Equivalence, RTL netlist, crossings, structure, grid, macros | pass | pass | pass | `signoff` in G18 |
| Record (main figures within 2% of runs/signoff.csv) | pass | pass, against the figures recorded from G17 and B19 | pass, against G14's | `signoff` in G18 and B20 |
| Cells, area, wire | 64,000 (planned size at the first synthesis) | 71,212 after synthesis (1.176 mm2); 1.666 mm2 of cells, 64.3% utilization and 5.552 m of wire in the final layout | same | G17, `signoff` in G18 |
| Revision B: setup with 0.25 ns uncertainty | 0 | +0.257 ns at slow | +0.225 ns (B15) | `signoff` in B20 |
| Revision B: hold with 60 ps, both modes | 0 | +0.030 ns at fast in both modes, shift-mode scan_en launch included | +0.0275 ns (B15) | `signoff` in B20 |
| Revision B: data slew | 0.9 ns | pass; worst pin 0.75 ns at slow on the flow's extraction, 186 pins over 0.7 ns | 1 pin over (0.917 ns, B16; 2 in B15, 0.911 ns) | `signoff` in B20; `scripts/slew_drift/pin_slews.tcl` on B19 |
| Revision B: clock slew | 0.6 ns | pass | pass | `signoff` in B20 |
| Revision B: ECO size, hold cells | 4% of instances; under 10% of cell area | 868 of 98,569 instances (0.88%: 744 added, 124 resized); hold cells 0.67% | 384 (0.39%); 0.66% (B15) | B's own checks in G18 |
| Revision B: frozen A, clock | A's logic, pins, outline, placement and tree kept | frozen passes; clk skew 0.405 ns slow, 0.209 fast on A's tree | pass; 0.411 ns | `signoff` in B20; B's own checks in G18 |
| Revision B: power, cells, wire | | 114.0 mW; 1.682 mm2 of cells, 64.7% utilization; 5.558 m of wire | 113.9 mW, 1.672 mm2, 5.553 m (B14's record) | `signoff` in B20 |
| Revision B: verdict | SIGNOFF PASS | SIGNOFF PASS (B19 on `f5ebfdd`: SIGNOFF FAIL on the stale pending row alone) | SIGNOFF FAIL, electrical only | `signoff` in B20 |

Four figures of B moved by more than 2% from release 1.1, all with B's slew margins (`cc773d4`,
runs/ninth_full_pass.rst, "B's slew margins"). The ECO share rose from 0.39% to 0.88%, since round 1 now
sizes and buffers every routed net over 0.765 ns and repairs estimated nets to 0.72 ns, where it worked to
0.9 ns before (761 instances in B19's round 1, against 351 in B14's first round). The worst data slew fell
from 0.917 to 0.75 ns for the same reason. Setup rose from +0.225 to +0.257 ns: in B19's round 1 the
rebuffering of the routed nets took setup in B's view from +0.181 to +0.294 ns, and the later rounds kept
most of it. Hold rose from +0.0275 to +0.030 ns, which is the hold repair's margin: each of B19's rounds
ends at +0.030 ns in B's view, and sign-off reads the same.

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
  332, on content that the specification lists as open. Three and four coders give 270. The content that
  keeps the rate (dense stretches and bursts) is bounded in doc/integration.rst, "Block rate and content".
- Setup is still lost between placement and the first global route: 2.8 ns in G17, as in G14 (+0.189 to
  -2.637 ns), where the block start's fan-out and the coders' length paths cross the passage beside IB1
  (runs/placement_walls.rst). Repair on global-route wires and the two ECO rounds recover it, at the cost
  of run time.
- Release 1.2 is not one `make` from an empty folder. Its layout is the clean run of `f5ebfdd` (G17 and
  B19), which gives the flow the same inputs as `196aa10`; A's sign-off is G18, a `make -j3 signoff` of
  `196aa10` in that folder that ran no stage again; B's is B20, a `signoff run` alone, since G18's B
  sign-off was killed by the kernel for memory. A `make -j3 signoff` of `196aa10` from an empty folder has
  not been run.
- `make -j3 signoff` starts both sign-offs at once when every stage is already built (G18), and on this
  machine of 47 GiB the two together ran out of memory. In a run from an empty folder B's ECO delays B's
  sign-off past A's heavy items (G17 and B19 passed that way), but the Makefile does not order them.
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
