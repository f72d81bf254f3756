# Rhinoceros-DCMP

Rhinoceros-DCMP is the eight-engine Snappy decompression cluster of a data-lake
scan accelerator, built in ASAP7 at 1.0667 GHz (`core_clk`, 937.5 ps). Framing-format
streams arrive on a 512-bit AXI4-Stream ingress, a chunk parser hands each whole
chunk to a free engine, and an egress arbiter merges the engines' 64-byte beats onto a
512-bit AXI4-Stream egress, with the engine in TID and the chunk sequence in TUSER.
A 32-bit AXI4-Lite slave on `csr_clk` (533 MHz, synchronous) holds control, status and
counters. The block has two levels: the top `dcmp_cluster` and the partition
`dcmp_engine`, hardened once and placed eight times, each engine with 16 window
SRAMs (128 macros in all).

![Cluster after routing](doc/images/cluster_routed.png)

*The cluster after detailed routing (commit 52c0fcc): two mirrored rows of four
engines across the spine that holds the top logic, ingress pins on the west edge,
egress on the east edge, clocks, resets, AXI4-Lite and scan at the south middle.
Drawn by `flow/lib/picture.tcl`.*

**The design is not signed off.** Both levels are placed at full size at 937.5 ps;
clock trees, routing and a whole sign-off run are still to come. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the commit and the run that made it. Placement figures are
estimates of the placer (ideal clocks, no extraction); the top's rest on an abstract of
the placed engine, and SRAM paths on the typical-only SRAM model, so they are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| engine setup slack after placement, slow corner | at least the 70 ps placement margin | +94.2 ps, TNS 0 | f8add66, `make pnr-engine pnr-report` |
| top setup slack after placement, slow corner | at least the 70 ps placement margin | +78.8 ps, TNS 0 | cac6504, `make pnr-cluster pnr-report-cluster` |
| setup and hold at sign-off, SS and FF, every mode | 0 ps | not run | |
| copy latency | at most 13 cycles | 10 cycles | f8add66, `make ci` (engine bench `test=copy_latency`) |
| sustained egress per parse offset | at least 3.5 B/cycle | 4.171 B/cycle (PARSE_WIDTH 8) | f8add66, `make ci` (cluster bench `test=workload`) |
| engine utilization | 52% | 51.5% | f8add66, `make pnr-engine` |
| channels between engines | at most 12 um | 11.664 um | cac6504, `make pnr-cluster` |
| SLVT share | at most 32% | engine 22.74%, top 11.33% (placed) | f8add66 and cac6504, `make measure-vt VT_STAGE=placed` |
| engine size (planned 28,000 instances) | corrected at first synthesis | 62,719 cells synthesized, 86,559 placed with taps | f8add66, `make synth-engine`, `make pnr-engine` |
| top size (planned 16,000 instances) | corrected at first synthesis | 41,381 cells synthesized | cac6504, `make synth-cluster` |
| scan chains | 8 per engine, 4 at the top | 8 of 2,262 to 2,263 flops; 4 of 3,065 to 3,066 | f8add66 and cac6504, `make pnr-check` |
| equivalence, engine placed netlist against the RTL | proved | proved in 14 s | f8add66, `make equiv` |
| mutants, engine | 26 of 30, and 14 of 20 in control | 26 of 30, 12 of 20 | 0a62961, `signoff run --only mutants` |
| static IR drop | 0.8% engine, 1.7% top | not run | |
| layer RC correlation | mean within 3%, 95% within 8% | not run | |
| stage margins 70 / 45 / 20 / 0 ps | 95% of 1,000 worst endpoints | placement captured, sign-off half not run | |

Run records and the table of runs are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` the partition, `cluster/` the top |
| `tb/` | the engine and cluster testbenches, the SRAM bench model, four-state checks |
| `model/`, `tests/` | the Python reference model, its tests, the case generator and the generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up, and the Tcl flow library with each level's setup, floorplan, grid and clock files |
| `checks/` | the project's own measurements (floorplan and scan, Vt mix, port skew, stage margins, RC correlation, flat timing) |
| `signoff/` | sign-off configurations of both levels and their locked limits |
| `doc/` | the specification, the interface specification, the design review record and integration notes |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command is

    make ci

which runs the model tests, the lock, design and bench checks of both levels, the
engine's flow through detailed placement, the equivalence proof of its placed netlist
against the RTL, the early sign-off run of each level and the floorplan and scan check.
`.ci/run` installs what it needs and calls it. `make signoff` rebuilds every level and
runs the sign-off command, and `make help` lists the other targets.

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD for pictures, KLayout for the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with `tests/requirements.txt`.
