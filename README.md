# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout of run G13](runs/g13_layout.png)

The picture is run G13, revision A's routed design from `make -j3 signoff` in a clean checkout, drawn by
`scripts/layout_image.py`: SRAMs in blue, standard cells in tan, Metal5 wiring in green and the
TopMetal1 straps in red. Column W on the left holds the header memories PS0, HB and PS1, the input halves
IB0 and IB1 and MD; column C holds the three coder tiles, with 20 um between neighbouring coders' SRAMs;
the output logic is in column E. The clock tree is drawn in runs/g7_clock_tree.png.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). The changes since, each with its
reason from a report or a review finding (doc/design_review.rst), are: registered counter increments
(`c0b92cd`, global-route timing in G3); the selection loop in one cycle with its length-independent
values prepared in three registered steps, and blocks started by free halves rather than two free
coders (C2 to C4, G8's worst path); the rate predictor's cost reads dropped by a restart (the framing
run); the coders' running length sum and over-2048 test registered a cycle ahead (G12's placement); and
the histograms' lane counts registered at capture (W4, after G13).

**Status: not signed off.** The newest run is G13 (runs/seventh_full_pass.rst): `make -j3 signoff` in a
clean checkout of `6b1b923` with an empty build folder, continued with make from its global route at
`d303780` after a crash there, and from its ECO at `82ab2c7`, which reroutes nets that the route left
with violations. G13 is the first run since the RTL freeze whose routed, extracted database had positive setup (+0.029
ns before the ECO). Its detailed route left 25 Metal5 shorts on two nets (72 after the ECO, see the open
items), so it cannot pass routing. In G13's sign-off, setup is met at every corner (+0.025 ns at slow,
against G8's -0.405 ns), with one hold endpoint 8.6 ps short at the fast corner and 5 pins over the slew
limit (87 in G8). Its clock slew misses at six pins of one leaf, and its routing and LVS checks find the shorts. The kit's
DRC deck, IR drop, power, equivalence and the own clock, scan and reset checks pass; excerpts are in
runs/g13_signoff.txt. Revision B on G13 (B13) meets setup, changes 0.32% of A's instances, and misses the
0.9 ns slew limit at 28 pins (454 in B8) and shift-mode hold by 1.1 ps at four scan-enable pins, and inherits A's shorts and clock leaf
(runs/b13_signoff.txt).
Release 1.0 is commit `9416f5d` (tag `release-1.0`), with G8 as its record (runs/fifth_full_pass.rst),
released with open items, not signed off. Release 1.1 is not yet marked: it waits for a clean
`make -j3 signoff` of the present commit. It adds to G13 W4's blockages and histogram stage, the test_mode
port buffer and the repair stage's legalization inside its incremental route (GR1, G13 repaired again
that way, routed with no violation), and as a whole has been run only to placement (+0.189 ns at
`1c242a9`, with `make floorplan-check` and `signoff --early` passing).

## Targets and results

### Present RTL (run G13 and the function checks)

The function figures are from `signoff run signoff/lanarkite_ra.toml --only lock,design,bench,coverage,mutants`
and the bench targets on `d99d761`, whose RTL G13 implements. The layout figures are G13's, at the slow
corner with hold at the fast corner (runs/seventh_full_pass.rst). B13 is revision B's ECO on G13's A, in the
same run.

| Target | Limit | Figure | Run |
|---|---|---|---|
| Throughput, sign-off bench (worse of workload and burst) | 272 cycles a block | 270 | `signoff` bench on `d99d761` |
| Throughput, three and four coders | 272 | 270 workload and burst | `make coders` on `d99d761` |
| Throughput, two coders | 272 | 270 workload, 303 burst (miss, open in the specification) | `make coders` on `d99d761` |
| Throughput, stall content | 272 | 332 (miss, open in the specification) | `make stall` on `d99d761` |
| Selection loop | one cycle from the coders' lengths to the next block's base and budget | one cycle | doc/spec.rst, bench |
| Bench, coverage, mutants | pass | pass: 16 of 16, 3 of 3, 2 of 2; mutants 29 of 30 and 20 of 20 on `50d668b`, whose survivor (`read_pending` in the MD wrapper) no input can kill under the kit's model (doc/verification.rst, Mutants) | `signoff` on `d99d761`, `1c242a9` and `50d668b` |
| Four-state reset check | pass | pass | `scripts/reset_x_sim` on `d99d761` |
| SDC, exceptions, constrained endpoints | pass | pass (13 exceptions) | `signoff --early` on G13's placement |
| Setup, placement and clock tree (estimates) | 0 | +0.131 and +0.234 ns | G13 |
| Setup, first global route, and after repair there | 0 | -3.707 ns, then -0.026 ns (hold +0.030 ns) | G13 |
| Setup and hold, routed and extracted (ECO input) | 0 | +0.029 ns, hold -0.023 ns | G13 |
| Setup and hold after the ECO (estimates on changed nets) | 0 | +0.067 ns, hold +0.050 ns | G13 |
| Setup, sign-off (extracted, both modes, every corner) | 0 | +0.025 ns at slow (`u_registers.sitouts`), met at every corner | `signoff` in G13 |
| Hold, sign-off | 0 | -0.0086 ns at one endpoint at fast (miss; 1 of 24,936), met at slow and typical | `signoff` in G13 |
| Slew, capacitance, fanout | 1.2 ns | 5 slew pins over at slow (worst 1.257 ns; 87 in G8), capacitance and fanout pass | `signoff` in G13 |
| Clock slew (`clocks`) | 150 ps | 6 pins over at typical (691.5 ps), one leaf beside coder 1's SB1 (miss) | `signoff` in G13 |
| LVS | clean | one short, from the routing shorts (miss) | `signoff` in G13 |
| Fanout over 8, flow against sign-off's count | equal | flow 0 without diodes (17 nets if they were counted), sign-off 0 | G13 ECO and `signoff`, E12 (runs/eco_repair.rst) |
| Clock insertion and skew, clk, final database | 3.0 and 0.6 ns | 1.830 to 2.185 ns slow (skew 0.356), 0.794 to 1.055 ns fast (0.262); ring_clk 0.128 and 0.077 | `scripts/clock_targets.tcl` in G13 (G12's route: 0.414 slow) |
| DRC (kit deck), IR drop, power | clean, 3% | drc pass, ir pass, 112.5 mW | `signoff` in G13 |
| Scan shift, four-state reset on the final netlist | pass | pass | own checks in G13 |
| Detailed routing | clean | 25 Metal5 shorts after the route and 72 after the ECO, all on the same two nets over coder 1's SB1; sign-off's routing check counts 24 (miss) | G13 |
| Cells | 64,000 (planned size at the first synthesis) | 71,377 after synthesis (1.176 mm2) | G13 |
| Revision B: setup, hold with 60 ps | met | setup met; func hold met; shift hold -0.0011 ns at 4 scan-enable endpoints at fast (miss) | `signoff` in B13 |
| Revision B: slew 0.9 ns | 0.9 ns | 28 pins over at slow (worst 1.159 ns; 454 in B8), 2 at typical (miss) | `signoff` in B13 |
| Revision B: ECO size, frozen A | 4% of instances, A kept | 321 of 99,033 instances (0.32%); frozen check passes | `flow/eco_b.tcl`, `signoff` in B13 |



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
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make eco`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes). `make eco` repairs the routed database on its extracted wires and routes the changed nets again; `ECO_INPUT=STAGE` starts `flow/eco.tcl` from another routed stage for a further round |
| `make views` | Hand-off views of the final database: LEF abstract, Liberty at the slow, typical and fast corners, SPEF of each corner, and the SDC of each mode |
| `make eco-b`, `make gds-b`, `make views-b` | Revision B: `flow/eco_b.tcl` on A's final database (`ECO_B_BASE`, by default `build/lanarkite_ra/7_final.odb`) into `build/lanarkite_ra_b/`, then its finish, GDS and views, at 4 threads (`B_THREADS`) |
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

Every miss of the release's run of record (G8) stands in `signoff/pending` with its figure and cause,
together with the throughput cases below. Beyond them:

- G13's detailed route leaves 25 shorts on Metal5 over coder 1's SB1 SRAM: two long repair-buffer nets
  step across the SRAM through the macro grid's straps. Their buffer had been legalized 140 um away after
  their guides were made, and `make guide-check` finds 53 nets so left in G13. The repair on global-route
  wires now legalizes inside its incremental route, which leaves none, and GR1, G13's global route
  repaired again that way, routed with no violation (runs/seventh_full_pass.rst).
- Setup is still lost between placement and the first global route: 3.8 ns in G13, where the histogram
  update and the selection loop cross the passage beside IB1. W4's blockages and registered histogram
  counts (in the present commit, not yet routed) cut the first global route's miss to -2.378 ns and gave
  +0.051 ns after repair; the block start's fan-out across IB1 leads there now (runs/placement_walls.rst).
- Throughput: with two coders the burst case gives 303 cycles a block, since four segment halves absorb
  runs of two 2 KB blocks and the case has runs of four (doc/spec.rst, "Throughput"); the stall run gives
  332, on content that the specification lists as open. Three and four coders give 270.
- Clock skew on a routed, extracted database of the present clock flow is 0.414 ns at the slow corner
  (G12), against G8's 0.602 ns. Sign-off's `clocks` group cannot run on a global-route database, since it
  extracts routed wires; the tree is judged there by scripts/clock_targets.tcl on the route's guides.
- The ECOs now size a routed net's driver on its extracted wires first and buffer what is still over
  along its route, and leave antenna diodes out of the fanout count (run E12, runs/eco_repair.rst). No
  routed database has yet had a net where the diodes decide, and B's ECO has not run with these scripts.
- Shift-mode hold is repaired after the tree and after global routing, each in a session of its own, since
  the shift constraints cannot be read beside the functional ones (the sign-off SDC procedures refuse a
  second reference-pin input delay, and a second mode crashed the parasitics estimator). The ECO has no
  shift-mode repair.
- The coder SRAMs in column C stand 20 um apart. `make macro-edge-drc` finds no kit DRC marker
  within 5 um of their facing edges, where the abutted placement of G6 gives 1,288 M2.b at each edge
  (runs/coder_sram_edges.rst). Where G6F's 516 NW.b1 markers lay is not found, and that check leaves out
  the kit's extra rules.
- The cell count is the planned size corrected at the first synthesis (64,000 for three coders); the
  requirements' 32,000 was the estimate before it. The one-cycle loop and the prepare steps bring it to
  71,377.
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
