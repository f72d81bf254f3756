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

*The cluster after detailed routing (commit ef80e6b): two mirrored rows of four
engines across the spine that holds the top logic, ingress pins on the west edge,
egress on the east edge, clocks, resets, AXI4-Lite and scan at the south middle.
Drawn by `flow/lib/picture.tcl`.*

**The design is not signed off.** Both levels are routed to GDS at 937.5 ps, and a
whole sign-off run of each has ended. The engine's run at ef80e6b (run 12) passes every
check but the control mutant bar, 13 of 20 against 14. The top's run on its ECO layout
(run 19) passes 26 checks, DRC, LVS, IR drop and every timing check among them, with
setup +5.1 ps and hold +7.4 ps. It misses its mutant bar, 22 of 30 against 26, and its
level check, since the engine's run does not say PASS. The surviving mutants were
simulated without finding a rule of the specification that tells them apart (run 17).
Flat timing meets in every mode and corner (run 15), and the stage margins of both levels
pass (run 16). Both levels miss the RC correlation target. With the estimation
capacitance at 0.85 times the set-up's, the same layouts meet it (run 18), but no layout
has been built that way. RTL freeze is declared in the specification (section 6.2.1),
with the frozen outlines. Every open item stands in `signoff/pending`.

## Targets and results

Each figure names the commit and the run of the run log (`runs/runs.rst`) that made it.
Paths through the window SRAMs, and the SRAM power, rest on the typical-only SRAM view,
so those figures are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| engine setup slack at sign-off, SS, every mode | 0 ps | +60.0 ps | ef80e6b, run 12 (`signoff run signoff/dcmp_engine.toml`) |
| engine hold slack at sign-off, SS, TT and FF | 0 ps | +5.4 ps (FF) | ef80e6b, run 12 |
| top setup slack at sign-off, SS | 0 ps | +5.1 ps after the ECO (-3.9 ps on one `m_axis_tready` endpoint before it) | f8dd137 layout at 9f91196, run 19 (`signoff run signoff/dcmp_cluster.toml`) |
| top hold slack at sign-off, SS, TT and FF | 0 ps | +7.4 ps (FF) | 9f91196, run 19 |
| flat timing across both levels | setup and hold met | met in both modes at SS and FF; top +5.1 ps setup, +7.4 ps hold; engines +59.6 ps, +5.5 ps | f8dd137 layout, run 15 (`make measure-flat`) |
| copy latency | at most 13 cycles | 10 cycles | ef80e6b, run 12 (engine bench `test=copy_latency`) |
| sustained egress per parse offset | at least 3.5 B/cycle | 4.171 B/cycle (PARSE_WIDTH 8) | 53ba73f, run 09 (cluster bench `test=workload`) |
| engine utilization | 52% | 52.77% at sign-off | ef80e6b, run 12 |
| channels between engines | at most 12 um | 11.664 um | 53ba73f, `make route-cluster` |
| SLVT share | at most 32% | engine 21.63%, top 17.99% (routed) | ef80e6b, run 11 (`make measure-vt`) |
| static IR drop | 0.8% engine, 1.7% top | engine 0.25%; top 0.544% VDD, 0.498% VSS (estimates, typical-only SRAM power) | ef80e6b, run 12; 9f91196, run 19 |
| port-register skew | 5% of the period or 30 ps | engine 9.8 ps | ef80e6b, run 12 |
| DRC and LVS | clean | clean at both levels (top DRC on the sign-off command's sample of 1,524 of 7,616 windows) | ef80e6b, run 12; 9f91196, run 19 |
| engine size (planned 28,000 instances) | corrected at first synthesis | 62,703 cells synthesized, 90,215 placed with taps and repair | ef80e6b, run 12 |
| top size (planned 16,000 instances) | corrected at first synthesis | 41,356 cells synthesized | ef80e6b, `make synth-cluster` |
| scan chains | 8 per engine, 4 at the top | 8 of 2,262 to 2,263 flops; 4 of 3,065 to 3,066; all 68 chains shift | 8acb990 and 53ba73f, `make scan-shift` |
| RTL line and branch coverage | 90% each | engine 99.8% and 98.9%, top 99.3% and 98.7% | 8acb990 run 07, 9f4a55a `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control | engine 28 of 30 and 13 of 20; top 22 of 30 and 15 of 20 | ef80e6b, run 12; 9f91196, run 19 |
| equivalence, engine placed netlist against the RTL | proved | proved in 14 s | every CI run, `make equiv` |
| layer RC correlation | mean within 3%, 95% within 8% | engine mean 5.32%, 91.7% within 8%; top 6.16%, 73.9% (0.29% and 98.8%, 2.04% and 95.5% with the estimation capacitance at 0.85 times, no layout built) | ef80e6b engine and f8dd137 top layouts, runs 16 and 18 (`make measure-rc-LEVEL`) |
| stage margins 70 / 45 / 20 / 0 ps | 95% of 1,000 worst endpoints | engine 99.6%, 99.2% and 100.0% after placement, tree and global route; top 99.3%, 100.0% and 98.6% | ef80e6b engine and f8dd137 top layouts, run 16 (`make measure-margins-LEVEL`) |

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
