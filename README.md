# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout of run G7E2](runs/g7e2_layout.png)

The picture is run G7E2, the routed design after its two ECO rounds: column W on the left (header memories
PS0, HB and PS1, the input halves IB0 and IB1, and MD), the three coder tiles in column C with 20 um
between neighbouring coders' SRAMs, and the output logic in column E. The clock tree is drawn in
runs/g7_clock_tree.png.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). One change has followed, with its
reason from a report: `c0b92cd` registers the counter increments, which led global-route timing in G3.

**Status: not signed off.** Revision A has RTL, testbench, constraints and a flow from synthesis to GDS
with an ECO stage on the routed database. Its run of record is G7E2 (runs/fourth_full_pass.rst), the
first run with the region clock structure of doc/spec.rst ("Clock tree"), the synthesis that keeps every
RTL register and the gaps between coder SRAMs, after two ECO rounds. It passes the clock targets at every
corner (clk 1.930 to 2.478 ns at the slow corner, 0.548 ns of skew; G6E had 2.16 to 3.88 ns and 1.73 ns),
port skew, rtl, crossings, routing, lvs and antennas, which G6E missed. What remains is listed in
`signoff/pending` with its figure and cause: setup (-0.863 ns) and hold (-0.172 ns fast) at a few dozen
endpoints, 338 slew misses on routed wires, two capacitance misses and one clock pin at 173 ps. drc ran
on G7E1, its first ECO round. No `make signoff` has yet run from a clean checkout.

Revision B, the hold and transition ECO (60 ps hold uncertainty, 0.9 ns data transition), is
`flow/eco_b.tcl` on A's final database, with its own SDC (`constraints/*_b.sdc`) and sign-off
configuration (`signoff/lanarkite_ra_b.toml`, with a `[frozen]` table on A's final database). Run B7
applied it to G7E2: the frozen table, equiv, routing, antennas and B's own checks pass (0.41% of A's
instances changed, hold cells 0.85% of the cell area, clock targets met), and setup, hold at two
endpoints, slew against 0.9 ns and one clock pin miss (`signoff/pending`). It is not signed off. The
integration notes for the chip team are in doc/integration.rst.

## Targets and results

Revision A's figures are from run G7E2 (RTL `c0b92cd`, synthesis `6f5c2aa`, flow commits in
runs/fourth_full_pass.rst; `signoff run --only` every check but drc, power, ir and the RTL-level ones,
from a copy of `00a8cc6`) and G7E1 (its first ECO round, whole `signoff run` with --record from a copy of
`bd8392d`) as each row says. Revision B's are from run B7 on G7E2 (runs/fourth_full_pass.rst; B1 on G6E in runs/revb_g6e.rst). Outline 2330 by
1800 um (4,194,000 um2).

| Target | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Throughput | 272 cycles a block | 269 | as A (same RTL) | bench `test=workload`, commit `c3ad34f` |
| Bench, coverage, mutants | pass | pass | as A | G7E1 `signoff` |
| Equivalence, crossings, structure, gate-level bench | pass | pass | equiv and frozen pass (others not run on B7) | G7E2 (gatesim G7E1), B7 `signoff` |
| Netlist against RTL (`rtl`) | pass | all 11,903 registers matched | not run on B7 (A's registers kept) | G7E2 `signoff` |
| Clock insertion delay | 3.0 ns | clk 1.930 to 2.478 ns slow, 0.872 to 1.253 ns fast; ring_clk under 1.14 ns | clk 1.932 to 2.525 ns slow | `scripts/clock_targets.tcl` on G7E2, `scripts/eco_b_checks.tcl` on B7 |
| Clock skew | 0.6 ns | clk 0.548 ns slow, 0.381 ns fast; ring_clk 0.047 ns slow, 0.062 ns fast | clk 0.593 ns slow, 0.426 ns fast | as above |
| Clocks at ports, clock slew (`clocks`) | port skew 0.5 ns, slew 150 ps | port skew passes; 1 clock pin at 173 ps at typical | as A (173.6 ps) | G7E2, B7 `signoff` |
| Hold cells (revision B) | under 10% of cell area | 0.74% | 0.85% | `scripts/clock_targets.tcl`, `scripts/eco_b_checks.tcl` |
| ECO size (revision B) | 4% of instances | | 0.41% (392 of 94,676) | B7, `scripts/eco_b_checks.tcl` |
| Cells | 64,000 (the planned size corrected at the first synthesis of three coders, about 12,400 cells each) | 67,550 after synthesis (63,096 logic cells) | as A, +255 buffers in the layout | `signoff` size, synthesis at `050904c` |
| Utilization at RTL freeze | 54% | 54.4% | | G3 after scan replacement |
| Global route | no overflow | none at the first route, none after repair | | G7 |
| Placement, grid, macros | pass | pass | placement passes | G7E2, B7 `signoff` |
| Detailed routing, LVS, DRC | clean | routing and lvs pass (G7E2); drc on G7E1: 1 M2.b in column W and 10 minimum-area markers on the trunk nets that G7E2 routed again, none at the coder SRAM edges | routing passes; lvs and drc not run | G7E2, G7E1, B7 `signoff` |
| Antennas | clean | 0 nets over the ratio | 0 nets | G7E2, B7 `signoff` |
| Timing, both modes and corners | met | func setup -0.863 ns (22 endpoints, selector); hold -0.172 ns fast (36, a coef_data input); shift hold as func | setup -0.764 ns (10), hold -0.031 ns fast (2) | G7E2, B7 `signoff` |
| Slew, capacitance, fanout | 1.2 ns (B: 0.9 ns) | 338 slew misses at slow (worst 3.352 ns), 2 capacitance (fanout46156 at 517 fF, IB1 A_DOUT[51] at 67.9 fF); fanout passes | 696 slew misses at 0.9 ns, 1 capacitance | G7E2, B7 `signoff` |
| Power and static IR drop | 3% per rail | power and ir pass | not run on B7 (B1: 120.6 mW, 0.060%) | G7E1, B1 `signoff` |

Figures from placement, the clock tree or global routing rest on estimated wires, and are estimates until
the routed design is extracted. The SRAM timing comes from the kit's Liberty views of each corner.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the four-state reset check, the flow through global placement, the floorplan check and `signoff --early` on the placed database. 21 minutes from a clean copy with an empty HOME and 4 flow threads (commit 36d8387). |
| `make bench`, `make model` | The testbench with Verilator, and the reference model's own checks |
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make eco`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes). `make eco` repairs the routed database on its extracted wires and routes the changed nets again; `ECO_INPUT=STAGE` starts `flow/eco.tcl` from another routed stage for a further round |
| `make views` | Hand-off views of the final database: LEF abstract, Liberty at the slow, typical and fast corners, SPEF of each corner, and the SDC of each mode |
| `make eco-b`, `make gds-b`, `make views-b` | Revision B: `flow/eco_b.tcl` on A's final database (`ECO_B_BASE`, by default `build/lanarkite_ra/7_final.odb`) into `build/lanarkite_ra_b/`, then its finish, GDS and views, at 4 threads (`B_THREADS`) |
| `make handoff` | Both revisions' views, each beside a copy of its GDS and netlist, and B's ECO script (doc/integration.rst) |
| `make -j3 signoff` | Every stage of A to GDS; then, side by side, `signoff run signoff/lanarkite_ra.toml` with A's own checks (log `build/lanarkite_ra/signoff_a.log`), and B's ECO on A's final database with `signoff run signoff/lanarkite_ra_b.toml` and B's own checks (log `build/lanarkite_ra_b/signoff_b.log`); the hand-off views of both. Fails if either revision fails. Hours |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, clock and ECO targets, and the kit's DRC deck where coder SRAMs face each other (`make macro-edge-drc`, half an hour on 4 cores) |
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

Every miss of the run of record stands in `signoff/pending` with its figure and cause. Beyond them:

- The clock structure meets its targets on G7E2's routed wires. Clock guides are 1.19 times their half
  perimeters, and the 15 worst clock nets run more than 200 um beyond theirs (trunk taps that reach both
  sides of the channel), against the aim of about 100 um (runs/clock_structure.rst).
- Sign-off's `clocks` group cannot run on a global-route database, since it extracts routed wires; the
  tree is judged there by scripts/clock_targets.tcl on the route's guides instead.
- The ECO's electrical repair after its hold repair stops with RSZ-0074 on nets that the hold repair
  changed; the ECO therefore repairs the routed wires first and reports the later stop.
- Shift-mode hold is repaired after the tree and after global routing, each in a session of its own, since
  the shift constraints cannot be read beside the functional ones (the sign-off SDC procedures refuse a
  second reference-pin input delay, and a second mode crashed the parasitics estimator). The ECO has no
  shift-mode repair.
- The coder SRAMs in column C now stand 20 um apart. `make macro-edge-drc` finds no kit DRC marker
  within 5 um of their facing edges, where the abutted placement of G6 gives 1,288 M2.b at each edge
  (runs/coder_sram_edges.rst). Where G6F's 516 NW.b1 markers lay is not found, and that check leaves out
  the kit's extra rules.
- The cell count is the planned size corrected at the first synthesis (64,000 for three coders); the
  requirements' 32,000 was the estimate before it.
- Throughput misses the limit of 272 cycles a block in two cases outside the workload run, both found by
  the design review of the clock structure (doc/design_review.rst, C2 and C3) and measured since with the
  bench: 279 cycles a block on bursts of four 2 KB and six 0.3 KB blocks (`make burst`), and 290 on the
  workload run with two coders. The three-cycle selection loop (C4) is open too. The RTL is unchanged.
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
