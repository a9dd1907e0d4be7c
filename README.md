# Lanarkite-RA

Lanarkite-RA is the HTJ2K rate allocator and packet builder of one channel of a two-channel 1080p60
JPEG 2000 encoder, in IHP SG13G2 at 118 MHz. It buffers quantized code-blocks, codes each one with the HT
cleanup pass at three neighbouring bit-planes at once, keeps the candidate with the most coded
bit-planes that fits the block's share of the byte budget, and sends it with its precinct's packet header
to the codestream assembler. It is built flat as one level, `lanarkite_ra`, with 12 SRAM macros.

![Layout after the clock tree, run G4](runs/layout.png)

The picture is run G4 after the clock tree: column W on the left (header memories, the input halves
IB0 and IB1, and MD), the three coder tiles in column C, and the output logic in column E.

The RTL was frozen at commit `2bbb9f0` (doc/spec.rst, "Floorplan"). One change has followed, with its
reason from a report: `c0b92cd` registers the counter increments, which led global-route timing in G3.

**Status: not signed off.** Revision A has RTL, testbench, constraints and a flow that reaches global
routing with no overflow and the clock tree with timing met. It has not yet been routed in detail to a
GDS on which the whole sign-off has run. Revision B (the hold and transition ECO) has not been started. The open items are listed below and
in `signoff/pending`.

## Targets and results

Run G3 (runs/global_route.rst) is the run of record: frozen RTL `2bbb9f0`, outline 2330 by 1800 um, first
global route with no overflow. Its incremental route after repair stopped on two overflowed cells, and
G4, with wider channels, on seven. Neither has been routed in detail.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Throughput | 272 cycles a block | 269 | bench `test=workload`, commit `c3ad34f` |
| Bench, coverage, mutants | pass | pass (27/30 and 20/20 mutants) | `signoff --only bench,coverage,mutants`, `7dd8965` |
| Gate-level bench, equivalence, crossings, structure | pass | pass | `signoff` on G3's clock-tree netlist, `c3ad34f` |
| Setup slack at placement, slow corner | -0.42 ns or better | -0.067 ns | G3 |
| Setup and hold after the clock tree | 0 | +0.026 / +0.015 ns | G3 |
| Setup at global route (estimate) | 0 | -1.056 ns, 32 endpoints, after repair (G4: -1.340, 15) | G3, G4 |
| Clock insertion delay | 3.0 ns | 2.569 ns slow, 1.237 ns fast | G3, `flow/cts.tcl` report |
| Clock skew | 0.6 ns | 0.364 ns slow, 0.244 ns fast | G3 |
| Macro clock pin transition | 0.5 ns | 0.046 ns worst | P3 (runs/placement_timing.rst) |
| Hold cells (revision B) | under 10% of cell area | 0.89% after the clock tree | P3, `scripts/clock_targets.tcl` |
| Cells | about 32,000 (64,000 ceiling) | 66,932, of which 4,375 buffers | G3 synthesis, runs/first_synthesis.rst |
| Utilization at RTL freeze | 54% | 54.4% | G3 after scan replacement |
| Global route | no overflow | 0 at the first route, 2 cells after repair (G4: 7) | G3, G4 |
| Placement, grid, macros | pass | pass | `signoff` on G3's clock-tree database |
| Detailed routing, DRC, LVS, antennas | clean | not run on the full design | |
| Timing with extracted parasitics, both modes and corners | met | not run (needs routed wires) | |
| Power and static IR drop | 3% per rail | not run | |
| Revision B (60 ps hold, 0.9 ns transition, ECO) | | not started | |

Figures from placement, the clock tree or global routing rest on estimated wires, and are estimates until
the routed design is extracted.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the four-state reset check, the flow through global placement, the floorplan check and `signoff --early` on the placed database. 18 minutes from a clean clone with an empty HOME (commit 40ca156). |
| `make bench`, `make model` | The testbench with Verilator, and the reference model's own checks |
| `make place`, `make cts`, `make route`, `make gds` | The flow up to a stage, into `build/lanarkite_ra/` |
| `make signoff` | Every stage to GDS, then `signoff run signoff/lanarkite_ra.toml` and the own checks. Hours |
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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run records and the run table |

## Open items

- The full design has not been routed in detail. The first global route is clean since the input and
  predictor bands were widened, but after setup and hold repair a few cells overflow by one track in the
  channel beside IB1, where the placer and the repairs fill the channel with cells (runs/global_route.rst).
  The next run keeps cells partly out of the channel mouths. Timing on global-route wires misses by
  1.056 ns (G3, led by the SITOUTS counter, fixed in RTL at `c0b92cd`) and 1.340 ns (G4, led by the
  predictor's threshold multiplier, not yet fixed).
- The whole sign-off (timing with extracted parasitics, layout, DRC, LVS, power and IR drop) has not run
  on the full design, and revision B has not started.
- The design has about 66,000 cells against the planned 32,000; each coder is about 12,400
  (runs/first_synthesis.rst).
- The selection loop takes three registered cycles from the coders' lengths to the next start plane,
  not the single cycle of the plan. The throughput target holds (doc/spec.rst, "The loop").
- The VLC codeword tables are the project's own (generated by `model/gen_vlc_tables.py`), not those of
  ITU-T T.814. Their conformance is open.
- `pkt_ready` reaches the output register bank through one gate and a mux, not through a mux alone.
