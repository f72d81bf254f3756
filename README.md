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

![Cluster after routing](doc/images/cluster_small.png)

*The cluster's final layout (release run, commit a149c43): eight engines (pink) in
two mirrored rows, each with its 16 window SRAMs (blue) and its logic band facing the
spine that holds the top logic; ingress on the west edge, egress on the east edge,
AXI4-Lite, clocks, resets and scan at the south middle. Routing is left out. Drawn by
`flow/lib/picture.tcl` (`make route-pictures`); larger pictures of both levels are
`doc/images/cluster_placed.png` and `doc/images/engine_placed.png`.*

**The design is not signed off.** Release 1.0 is built from one clean clone of
commit a149c43 by `make signoff` (run 21 of the run log in `runs/`). The engine's whole
run says SIGNOFF PASS: setup +22.4 ps, hold +7.3 ps, DRC and LVS clean, IR drop 0.25%.
Every check of the top passes on its release layout but one: setup +4.8 ps, hold
+4.2 ps, DRC and LVS clean, IR drop 0.59%, the engine views and the level check
included. The top's all-modules mutant draw catches 23 of 30 against a bar of 26, so
the top's release run says SIGNOFF FAIL on that check alone (run 22). The sign-off
command does not try to prove survivors equivalent at this size. The project's own
proofs (`make mutant-proofs`) show that three of the survivors change no output, which
would make the draw 23 of 27 (85.2%, bar 85%). That row is open with a `tool:` reason. Two of the project's own targets are missed: the top's RC
correlation (+3.26% mean error, 87.5% of paths within 8%) and the engine's stage
margins (58.7%, 85.6% and 88.6% against 95%). Each open item, with its cause, stands
in `signoff/pending`, and the release section below lists them.

## Targets and results

Each figure names the commit and the run of the run log that made it. Run 21 is the
release run. Paths through the window SRAMs, and the SRAM power, rest on the
typical-only SRAM view, so those figures are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | a149c43, run 21 (`signoff run signoff/dcmp_engine.toml`) |
| top sign-off | SIGNOFF PASS | open: SIGNOFF FAIL at release on the mutant draw alone, 28 checks passed | a149c43 layout, run 22 (`--release` at 0dd1874) |
| engine setup slack, SS, every mode | 0 ps | +22.4 ps | a149c43, run 21 |
| engine hold slack, SS, TT and FF | 0 ps | +7.3 ps (FF) | a149c43, run 21 |
| top setup slack, SS | 0 ps | +4.8 ps (`m_axis_tready` to the egress read pointer) | a149c43 layout, run 21 |
| top hold slack, SS, TT and FF | 0 ps | +4.2 ps (FF) | a149c43 layout, run 21 |
| flat timing across both levels | setup and hold met | met in both modes at SS and FF; top +3.7 ps setup, +3.8 ps hold; engines +22.0 ps, +7.4 ps | a149c43 layouts, run 21 (`make measure-flat`) |
| copy latency | at most 13 cycles | 10 cycles, asserted exactly | a149c43, run 21 (engine bench `test=copy_latency`) |
| sustained egress per parse offset | at least 3.5 B/cycle | 4.171 B/cycle (PARSE_WIDTH 8) | a149c43, run 21 (cluster bench `test=workload`, goal of the top's run) |
| engine utilization | 52% | 52.71% | a149c43, run 21 |
| outlines | frozen at RTL freeze | engine 260.928 x 260.820 um, top 1,118.880 x 671.220 um | a149c43, run 21 (goals) |
| channels between engines | at most 12 um | 11.664 um | a149c43, run 21 (`make route-cluster`) |
| SLVT share | at most 32% | engine 16.90%, top 11.92% | a149c43, run 21 (`make measure-vt`) |
| static IR drop | 0.8% engine, 1.7% top | engine 0.252% VDD, 0.243% VSS; top 0.593% VDD, 0.439% VSS (estimates) | a149c43, run 21 |
| power, TT, workload | reported | engine 111.4 mW, top 933.9 mW (estimates, typical-only SRAM power) | a149c43, run 21 |
| port-register skew | 5% of the period or 30 ps | engine 9.9 ps, top 6.3 ps (sign-off) | a149c43, run 21 |
| DRC and LVS | clean | clean at both levels (DRC on the sign-off command's sample: 146 of 729 engine windows, 1,524 of 7,616 top windows) | a149c43, run 21 |
| engine size (planned 28,000 instances) | corrected at first synthesis | 62,389 cells synthesized, 90,745 placed with taps and repair | a149c43, run 21 |
| top size (planned 16,000 instances) | corrected at first synthesis | 42,602 cells synthesized, 63,468 placed | a149c43, run 21 |
| scan chains | 8 per engine, 4 at the top | 8 of 2,262 to 2,263 flops; 4 of 3,065 to 3,066; all 68 chains shift | a149c43, run 21 (`make scan-shift`) |
| four-state reset checks | no unknown control output after reset | pass at both levels | a149c43, run 21 (`make xcheck-engine xcheck-cluster`) |
| RTL line and branch coverage | 90% each | engine 99.8% and 98.9%, top 99.3% and 98.7% | a149c43, run 21 |
| mutants | 26 of 30, and 14 of 20 in control | engine 28 of 30 and 15 of 20; top 23 of 30 and 15 of 20, 23 of 27 with the three proved survivors replaced | a149c43, run 21; top at 0dd1874 and c43a599, run 22 (`make mutant-proofs` at 68738a4) |
| equivalence, engine placed netlist against the RTL | proved | proved | every CI run, `make equiv` |
| layer RC correlation | mean within 3%, 95% within 8% | engine -0.12%, 99.7%; top +3.26%, 87.5% | a149c43 layouts, run 21 (`make measure-rc`) |
| stage margins 70 / 45 / 20 / 0 ps | 95% of 1,000 worst endpoints | engine 58.7%, 85.6% and 88.6% after placement, tree and global route; top 98.8%, 100.0% and 96.2% | a149c43 layouts, run 21 (`make measure-margins`) |
| CI wall time | about 20 minutes | 16.1 minutes | 9d7fe83 (`.ci/run`) |

Run records and the table of runs are in `runs/`. The per-layer RC table and its
derivation are in the Rhinoceros-DCMP Cluster Specification, section 8, and what
chip integration needs, with the hand-off views, in the Rhinoceros-DCMP Cluster
Integration Notes. Both are in `doc/`.

## Release 1.0

Release 1.0 is the commit that carries this README, tagged `v1.0`. Its layouts and
figures come from the clean `make signoff SIGNOFF_OPTIONS=--record` run of commit
a149c43 (run 21). The commits between a149c43 and the release change the cluster
testbench, documents, records and the pending list, and the Makefile's order of the
measurements; no RTL, constraint or layout script. The commits after the tag add the release verdict of
the top and the closure trials (run 22), the mutant proofs, a cluster bench fix and
the resolved hand-off SDC files. They change no RTL, constraint or layout script, so the
layouts and figures of run 21 stand for them. The release verdicts of both
levels (`signoff run signoff/NAME.toml --release`, on the layouts of run 21, at
bcb9285) are given in the following table.

| level | release verdict |
|---|---|
| dcmp_engine | SIGNOFF PASS, 28 checks, the record check included (43 minutes) |
| dcmp_cluster | SIGNOFF FAIL: 28 passed, failed: mutants (23 of 30 against 26), at 0dd1874 on the layouts of run 21, alone on 8 cores (run 22). Gate-level runs pass 24 of 24 with the mended last-beat probe. An earlier release run was stopped by the machine's memory limit, and another ended with the session |

Open at release:

- the top's all-modules mutant draw, 23 of 30 against 26. Survivors 0, 3 and 15 are
  proved equivalent by `make mutant-proofs`, which the sign-off command cannot do at
  this size (a `tool:` row). Survivor 10 was proved only under an input rule, and 25
  changes a byte past the payload end; two survivors (4 and 13) left every output and
  cycle count unchanged in three probe sets each.
- the top's RC correlation, held back by ingress port buffers that hold repair turns
  into weak delay cells on long edge wires. A trial that kept their size read +2.04%
  and 94.6% with hold at +1.7 ps, and was not kept (run 22).
- the engine's stage margins, held back mainly by the long last nets of the engine's
  output registers, which the router takes on M3 with many vias. The best trial read
  93.2%, 98.2% and 91.1% and was not kept (run 22).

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
against the RTL, the early sign-off run of each level, the floorplan and scan check,
the four-state checks and the proofs of the equivalent top mutants.
`.ci/run` installs what it needs and calls it. `make signoff` rebuilds both levels to
GDS, the top's scripted change included, runs the sign-off command on both levels and
then the project's own scripts (scan shift, four-state checks, Vt mix, port skew,
stage margins, RC correlation and flat timing). In run 21 the layouts and both whole
runs took 2 hours 21 minutes. `make views` writes the hand-off views into `build/handoff/`, with an SDC for each mode
and sign-off corner whose port delays are resolved, `make
route-pictures` draws the pictures, and `make help` lists the other targets.

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and ImageMagick for pictures, Yosys and SymbiYosys for the mutant proofs, KLayout for the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with `tests/requirements.txt`.
