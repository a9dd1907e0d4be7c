# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout after global routing, run G6](runs/layout.png)

The picture is run G6 after global routing, with its cells and supply straps: column W on the left
(header memories, the input halves IB0 and IB1, and MD), the three coder tiles in column C, whose SRAMs
meet in two walls, and the output logic in column E. The gaps in the 200 um channel between columns W and
C are its soft placement blockages.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). One change has followed, with its
reason from a report: `c0b92cd` registers the counter increments, which led global-route timing in G3.

**Status: not signed off.** Revision A has RTL, testbench, constraints and a flow from synthesis to GDS
with an ECO stage on the routed database (runs/third_full_pass.rst). Run G6F took run G6's converged
route straight to GDS through the whole `signoff run`: drc, lvs, routing, ir, power, gatesim and equiv
pass among 23 checks. Run G6E is the same route after the ECO stage, with every check but drc (its deck
takes over two hours): 22 pass, and rtl, antenna (2 nets), slack, clocks and electrical fail. Each miss is
listed in `signoff/pending` with its figure and cause. The main causes are the clock trees' detours round
the SRAM walls, the clock gates' enables, the ECO's own hold buffers on long wires, and the rtl check's
unmatched registers.

Revision B, the hold and transition ECO (60 ps hold uncertainty, 0.9 ns data transition), is
`flow/eco_b.tcl` on A's final database, with its own SDC (`constraints/*_b.sdc`) and sign-off
configuration (`signoff/lanarkite_ra_b.toml`, with a `[frozen]` table on A's final database). Run B1
applied it to G6E: it changed 330 of A's 95,791 instances (0.34%) and routed the touched nets, and it is
not signed off either (runs/revb_g6e.rst). The chip team's notes for both revisions are in
doc/integration.rst.

## Targets and results

Run G6E is the run of record: RTL `c0b92cd`, flow `544f97e` (G6's stages up to the route from flow `8f86104`), outline 2330 by 1800 um (4,194,000 um2). drc comes from G6F, the same route before the ECO.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | 272 cycles a block | 269 | bench `test=workload`, commit `c3ad34f` |
| Bench, coverage, mutants | pass | pass (27/30 and 20/20 mutants) | `signoff --only bench,coverage,mutants`, `7dd8965` |
| Gate-level bench, equivalence, crossings, structure | pass | pass on the final netlist | G6E `signoff` |
| Netlist against RTL (`rtl`) | pass | fail: 1,608 of 11,788 registers unmatched, through 171 without a partner | G6E `signoff` (G6F alike) |
| Setup slack at placement, slow corner | -0.42 ns or better | +0.162 ns | G6 |
| Setup and hold after the clock tree | 0 | +0.203 / +0.022 ns | G6 |
| Setup and hold at global route (estimate) | 0 | -0.014 / -0.029 ns | G6 |
| Clock insertion delay | 3.0 ns | 3.884 ns slow, 2.323 ns fast on routed wires (clk) | G6E final database, `scripts/clock_targets.tcl` |
| Clock skew | 0.6 ns | clk 1.726 ns slow, 1.330 ns fast; ring_clk 1.574 ns slow on routed wires | G6E final database, `scripts/clock_targets.tcl` |
| Clocks at ports, clock slew (`clocks`) | port skew 0.5 ns, slew 150 ps | clk port skew 1.096 ns slow; 12 clock pins up to 561.6 ps at typical | G6E `signoff` |
| Macro clock pin transition | 0.5 ns | 0.041 ns worst on estimated wires | G6 |
| Hold cells (revision B) | under 10% of cell area | 2.11% of cell area | G6E final database, `scripts/clock_targets.tcl` |
| Cells | about 32,000 (64,000 ceiling) | 66,942 after synthesis; 1.62 mm2 of cells at global route | G5 (`signoff` size); per unit in runs/first_synthesis.rst |
| Utilization at RTL freeze | 54% | 54.4% | G3 after scan replacement |
| Utilization of the final layout | | 63.7% | G6E final database, `scripts/clock_targets.tcl` |
| Global route | no overflow | G6: 0 at the first route; the incremental routes after repair end congested (GRT-0115) | G6 |
| Placement, grid, macros | pass | pass | G6E `signoff` |
| Detailed routing, DRC, LVS | clean | routing and lvs pass on G6E; drc passes on G6F and was not run on G6E (the SRAMs' insides left to the kit) | G6E, G6F `signoff` |
| Antennas | clean | 2 nets over the ratio after three rounds (G6F, with no round: 260) | G6E `signoff` |
| Timing with extracted parasitics, both modes and corners | met | func setup -0.792 ns (113 endpoints, clock-gate enables), hold -0.010 ns fast (3); shift setup met, shift hold -0.366 ns (rst_n, 35); 345 slew and 7 capacitance misses at slow | G6E `signoff` |
| Power and static IR drop | 3% per rail | 120.7 mW on the workload run (typical); drop 0.060% VDD, 0.0625% VSS | G6E `signoff` |
| Revision B (60 ps hold, 0.9 ns transition, ECO) | 4% of instances, hold cells under 10%, setup met | 0.34% changed, hold cells 2.14%; setup -0.317 ns, hold -0.118 ns fast, 685 slew misses at 0.9 ns, 210 open nets (fixed in the script, not yet rerun) | B1 `signoff` but drc, `scripts/eco_b_checks.tcl` (runs/revb_g6e.rst) |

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
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/lanarkite_ra.toml` and the own checks; then B's ECO, `signoff run signoff/lanarkite_ra_b.toml` and B's own checks. Hours |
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

- The clock tree misses its targets on routed wires (clk skew 1.756 ns slow). The 784 um wide coder and
  input SRAMs span their columns and block Metal1 to Metal4, so a vertical wire passes only in the
  200 um W/C channel or at column C's east edge; clock nets detour through them by up to 3.7 mm
  (runs/third_full_pass.rst). Letting clock nets use Metal2 and Metal3 changed nothing (study GX6). The
  answer lies in the floorplan: a vertical gap through each macro wall, or tree buffers kept on their
  sinks' side of a wall.
- The ECO stage brought func hold from -0.400 to -0.010 ns and setup from -1.182 to -0.792 ns (G6F to
  G6E), but its hold buffers went in after its repair_design and some drive long wires; the worst setup
  is now at the coder clock gates' enables, which the gates at the roots of their branches check 2.7 ns
  early.
- The shift SDC now bounds only the handshake registers between the clocks (commit `ccd8569`), and
  shift setup passes. The flow's own SDC, which runs clk at its functional period, could not take the
  same bounds (no common period with ring_clk), so shift-only hold paths such as rst_n into the reset
  synchronizer (-0.366 ns) are not seen by its repair.
- The coder SRAMs in column C now stand 20 um apart. `make macro-edge-drc` finds no kit DRC marker
  within 5 um of their facing edges, where the abutted placement of G6 gives 1,288 M2.b at each edge
  (runs/coder_sram_edges.rst). Where G6F's 516 NW.b1 markers lay is not found, and that check leaves out
  the kit's extra rules.
- The rtl check does not match 171 registers (counters of the coders' packers, the header encoder's
  recoded state, the predictor's divider step, `u_ring_node.request_hold_address`); the synthesis steps
  behind it are not yet found.
- The design has about 66,000 cells against the planned 32,000; each coder is about 12,400
  (runs/first_synthesis.rst).
- The selection loop takes three registered cycles from the coders' lengths to the next start plane,
  not the single cycle of the plan. The throughput target holds (doc/spec.rst, "The loop").
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
