# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout after global routing, run G5](runs/layout.png)

The picture is run G5 after global routing, with its cells and supply straps: column W on the left
(header memories, the input halves IB0 and IB1, and MD), the three coder tiles in column C, whose SRAMs
meet in two walls, and the output logic in column E. The gaps in the channel between columns W and C
are its soft placement blockages.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). One change has followed, with its
reason from a report: `c0b92cd` registers the counter increments, which led global-route timing in G3.

**Status: not signed off.** Revision A has RTL, testbench, constraints and a flow from synthesis to GDS.
Run G5 (runs/first_full_pass.rst) routed with no global-route overflow and no detailed-route violation,
but its clock nets detour round the coder macros on the route's wires, so the clock insertion and skew
targets are missed. The whole sign-off has not
yet run on a routed database. Revision B (the hold and transition ECO) has not been started.

## Targets and results

Run G5 is the run of record: RTL `c0b92cd`, flow `7ed0173`, outline 2330 by 1800 um.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | 272 cycles a block | 269 | bench `test=workload`, commit `c3ad34f` |
| Bench, coverage, mutants | pass | pass (27/30 and 20/20 mutants) | `signoff --only bench,coverage,mutants`, `7dd8965` |
| Gate-level bench, equivalence, crossings, structure | pass | pass | `signoff` on G5's global-route database |
| Setup slack at placement, slow corner | -0.42 ns or better | +0.107 ns | G5 |
| Setup and hold after the clock tree | 0 | +0.193 / +0.010 ns | G5 |
| Setup and hold at global route (estimate) | 0 | -0.416 ns (TNS -4.77) / -0.294 ns | G5 |
| Clock insertion delay | 3.0 ns | 2.633 ns slow on estimated wires; 4.046 ns slow on global-route wires | G5 |
| Clock skew | 0.6 ns | 0.434 ns slow on estimated wires; 1.47 ns slow on global-route wires | G5 |
| Macro clock pin transition | 0.5 ns | 0.046 ns worst | P3 (runs/placement_timing.rst) |
| Hold cells (revision B) | under 10% of cell area | 0.89% after the clock tree | P3, `scripts/clock_targets.tcl` |
| Cells | about 32,000 (64,000 ceiling) | 66,942 after synthesis; 1.62 mm2 of cells at global route | G5 (`signoff` size); per unit in runs/first_synthesis.rst |
| Utilization at RTL freeze | 54% | 54.4% | G3 after scan replacement |
| Global route | no overflow | 0 at the first route, 0 after repair | G5 |
| Placement, grid, macros | pass | pass | `signoff` on G5's global-route database |
| Detailed routing, DRC, LVS, antennas | clean | G5: no router violation after 19 passes; 121 nets over the antenna ratio, repaired with 253 diodes and routed again; DRC and LVS not run | G5 |
| Timing with extracted parasitics, both modes and corners | met | not run (needs a routed database) | |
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
| `make place`, `make cts`, `make grt`, `make global-route`, `make route`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` (each stage reruns when the content of its inputs changes) |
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

- The clock tree misses its targets on routed wires. Clock nets may use only Metal4 and Metal5, and next
  to the two walls of coder SRAMs in column C the vertical tracks are taken by the traffic between
  column W and the coder tiles, so the router takes clock nets round the walls (up to 2.5 mm for a 200 um
  net). A 200 um channel halved the effect (GX3) but did not remove it. The walls have to be broken up or
  the traffic past them cut (runs/first_full_pass.rst).
- The detailed router left most of its violations on Metal2 (shorts and spacing) in those crowded
  places. The full design has not been routed clean, and the whole sign-off (timing with extracted
  parasitics, layout, DRC, LVS, power and IR drop) has not run on it.
- After repair on global-route wires, hold misses by up to 0.294 ns on scan inputs (SCD) of coder input
  registers, and slews up to 2.25 ns remain on the input ports' buffers and 1.13 ns (limit 0.6) on PS1's
  A_WEN. Seven clock buffers drive nine pins, one over the fanout limit, because each SRAM's own clock
  buffer hangs on a leaf net (flow/cts.tcl).
- The design has about 66,000 cells against the planned 32,000; each coder is about 12,400
  (runs/first_synthesis.rst).
- The selection loop takes three registered cycles from the coders' lengths to the next start plane,
  not the single cycle of the plan. The throughput target holds (doc/spec.rst, "The loop").
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
