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
with an ECO stage on the routed database. No run has yet reached GDS, so the whole sign-off has not run
and there is no pending list. Run G6 (runs/second_full_pass.rst) moved to a 200 um W/C channel and a
larger Metal2 reserve, met setup and hold within 30 ps on its global route, and routed with no
detailed-route violation in 51 minutes (G5: 2 h 09 min), followed by antenna rounds. Revision B (the hold
and transition ECO) has not been started.

## Targets and results

Run G6 is the run of record: RTL `c0b92cd`, flow `8f86104`, outline 2330 by 1800 um.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | 272 cycles a block | 269 | bench `test=workload`, commit `c3ad34f` |
| Bench, coverage, mutants | pass | pass (27/30 and 20/20 mutants) | `signoff --only bench,coverage,mutants`, `7dd8965` |
| Gate-level bench, equivalence, crossings, structure | pass | pass | `signoff` on G6's global-route database |
| Setup slack at placement, slow corner | -0.42 ns or better | +0.162 ns | G6 |
| Setup and hold after the clock tree | 0 | +0.203 / +0.022 ns | G6 |
| Setup and hold at global route (estimate) | 0 | -0.014 / -0.029 ns | G6 |
| Clock insertion delay | 3.0 ns | 3.911 ns slow, 2.350 ns fast on routed wires (clk) | G6 `6_1_route`, `scripts/clock_targets.tcl` |
| Clock skew | 0.6 ns | clk 1.756 ns slow, 1.359 ns fast; ring_clk 1.528 ns slow on routed wires | G6 `6_1_route`, `scripts/clock_targets.tcl` |
| Macro clock pin transition | 0.5 ns | 0.041 ns worst on estimated wires | G6 |
| Hold cells (revision B) | under 10% of cell area | 0.7% after the clock tree | G6 |
| Cells | about 32,000 (64,000 ceiling) | 66,942 after synthesis; 1.62 mm2 of cells at global route | G5 (`signoff` size); per unit in runs/first_synthesis.rst |
| Utilization at RTL freeze | 54% | 54.4% | G3 after scan replacement |
| Global route | no overflow | G6: 0 at the first route; the incremental routes after repair end congested (GRT-0115) | G6 |
| Placement, grid, macros | pass | pass | `signoff` on G6's global-route database |
| Detailed routing, DRC, LVS, antennas | clean | G6: no router violation after 7 passes; 260 nets over the antenna ratio, 513 diodes, routed clean again, then 24 nets (58 diodes) and 2 nets (2 diodes); DRC and LVS not run | G6 |
| Timing with extracted parasitics, both modes and corners | met | before the ECO stage: func setup -1.182 ns (209 endpoints), hold -0.400 ns fast (371); shift scan_en paths over the 8 ns crossing bound; 591 slew and 13 capacitance misses at slow | G6 `6_1_route`, `signoff --only slack,electrical,...` |
| Power and static IR drop | 3% per rail | not run | |
| Revision B (60 ps hold, 0.9 ns transition, ECO) | | not started | |

Figures from placement, the clock tree or global routing rest on estimated wires, and are estimates until
the routed design is extracted. The SRAM timing comes from the kit's Liberty views of each corner.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the four-state reset check, the flow through global placement, the floorplan check and `signoff --early` on the placed database. 18 minutes from a clean clone with an empty HOME (commit 40ca156). |
| `make bench`, `make model` | The testbench with Verilator, and the reference model's own checks |
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make eco`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes). `make eco` repairs the routed database on its extracted wires and routes the changed nets again |
| `make views` | Hand-off views of the final database: LEF abstract, Liberty at the slow, typical and fast corners, SPEF, and the SDC of each mode |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/lanarkite_ra.toml` and the own checks. Hours |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, clock and ECO targets |

`.ci/run` installs what CI uses and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | Tcl flow: settings by stage, synthesis, floorplan, power grid, scan, placement, clock tree, routing, finishing |
| `scripts/` | own checks and the bench runner |
| `signoff/` | sign-off configuration, locked limits, the IR sources (generated by `scripts/power_sources.tcl`); a pending list follows the first whole run |
| `runs/` | run records and the run table |

## Open items

- No run has reached GDS. G6's route was in its second antenna round when this state was recorded;
  the ECO stage, finish, GDS, views, the whole sign-off and the own checks on a routed design follow
  it, so there is no pending list yet.
- The clock tree misses its targets on routed wires: clk skew 1.756 ns slow in G6 with the 200 um
  channel. Clock nets may use only Metal4 and Metal5, and next to the two walls of coder SRAMs in column
  C the vertical tracks are taken by the traffic between column W and the coder tiles, so the router
  takes clock nets round the walls (runs/first_full_pass.rst). The tree is built on straight-line wires
  and never sees those detours. ring_clk's leaf buffers see 1.86 ns input slews, and the ring node's hold
  misses (-0.40 ns fast) come from that tree.
- In shift mode 11,737 endpoints miss setup, about the number of scan flops. The worst runs from scan_en,
  whose input delay the shift SDC gives on both clocks, to a ring_clk flop's scan enable, where the path
  counts as a crossing and its 10 ns input delay alone exceeds the specification's 8 ns bound on
  crossings. The clk flops most likely miss the same way through the input delay on ring_clk; the
  reports were not read that far. False paths that split scan_en by clock removed the setup misses but
  left those crossings unbounded, which sign-off refuses, so the fix is open (runs/second_full_pass.rst).
- In G6 the incremental global routes after repair end congested (GRT-0115) along the edges of the
  macro columns (runs/g6_congestion.png), and antenna repair on the global route stopped on it
  (GRT-0232). How much the overflow is was not measured: the incremental router writes no report.
- Hold at global route is -0.029 ns on one endpoint (`u_selector.qualifies[3]`), whose setup slack of
  0.36 ns cannot take a delay cell. Slews on the input ports' buffers (2.25 ns in G5) and PS1's A_WEN
  (1.13 ns against 0.6 ns in G5) are left to the ECO stage, which has run only on a small trial
  database so far.
- The design has about 66,000 cells against the planned 32,000; each coder is about 12,400
  (runs/first_synthesis.rst).
- The selection loop takes three registered cycles from the coders' lengths to the next start plane,
  not the single cycle of the plan. The throughput target holds (doc/spec.rst, "The loop").
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
