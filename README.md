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

*The cluster's final layout (clean run 26, commit c8361e3, whose layout equals runs 23 to 25,
from run 23 of which the picture was drawn): eight engines (pink) in
two mirrored rows, each with its 16 window SRAMs (blue) and its logic band facing the
spine that holds the top logic; ingress on the west edge, egress on the east edge,
AXI4-Lite, clocks, resets and scan at the south middle. Routing is left out. Drawn by
`flow/lib/picture.tcl` (`make route-pictures`); larger pictures of both levels are
`doc/images/cluster_placed.png` and `doc/images/engine_placed.png`.*

**The design is not signed off.** Both levels were rebuilt from one clean clone of
commit c8361e3 by `make signoff SIGNOFF_OPTIONS=--record` in 2 hours 11 minutes (run 26 of the
run log in `runs/`), with the same layouts (the same DEF files) and figures as runs 23 to 25
(none of the recorded figures in `runs/signoff.csv` changed). The engine's whole run says SIGNOFF
PASS: setup +36.7 ps, hold +9.0 ps, DRC and LVS clean, IR drop 0.26%. The top's whole
run says SIGNOFF OPEN: 27 checks pass (setup +5.8 ps, hold +5.6 ps, DRC and LVS clean,
IR drop 0.58%, the engine views and the level check included), and its all-modules
mutant draw catches 23 of 30 against a bar of 26. The sign-off command does not try to
prove survivors equivalent at this size. The project's own proofs (`make
mutant-proofs`) show that three of the survivors change no output, which would make the
draw 23 of 27 (85.2%, bar 85%). That row is open with a `tool:` reason, and the top's
release run says SIGNOFF FAIL on it alone (run 25, on the same layout). Of the project's own targets one is
missed: the engine's stage margin after global routing (88.3% against 95%; 99.7% and
97.8% after placement and the tree). Each open item, with its cause, stands in
`signoff/pending`, and the section on open items below lists them, with the top's
narrow hold windows and the engine's long-net estimate as weaknesses.

## Targets and results

Each figure names the commit and the run of the run log that made it. Run 26 is the
clean run of commit c8361e3, and its measurements come from `make signoff` in the same
clone. Runs 23, 24 and 25, of commits 5104692, 4034170 and cbd04f9, gave the same figures. Paths through the window SRAMs, and the SRAM power, rest on the typical-only
SRAM view, so those figures are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | c8361e3, run 26 (`signoff run signoff/dcmp_engine.toml`) |
| top sign-off | SIGNOFF PASS | open: SIGNOFF OPEN, 27 checks passed, the mutant draw open (`tool:` row); the release run says SIGNOFF FAIL on that row alone | c8361e3, run 26; release run: 4034170, run 25, same layout |
| engine setup slack, SS, every mode | 0 ps | +36.7 ps | c8361e3, run 26 |
| engine hold slack, SS, TT and FF | 0 ps | +9.0 ps (FF) | c8361e3, run 26 |
| top setup slack, SS | 0 ps | +5.8 ps (`m_axis_tready` to the egress read pointer) | c8361e3, run 26 |
| top hold slack, SS, TT and FF | 0 ps | +5.6 ps (FF, the same paths) | c8361e3, run 26 |
| flat timing across both levels | setup and hold met | met in both modes at SS and FF; top +5.6 ps setup, +3.5 ps hold; engines +36.3 ps, +9.0 ps | c8361e3, run 26 (`make measure-flat`) |
| copy latency | at most 13 cycles | 10 cycles, asserted exactly | c8361e3, run 26 (engine bench `test=copy_latency`) |
| sustained egress per parse offset | at least 3.5 B/cycle | 4.171 B/cycle (PARSE_WIDTH 8) | c8361e3, run 26 (cluster bench `test=workload`, goal of the top's run) |
| engine utilization | 52% | 52.92% | c8361e3, run 26 |
| outlines | frozen at RTL freeze | engine 260.928 x 260.820 um, top 1,118.880 x 671.220 um | c8361e3, run 26 (goals) |
| channels between engines | at most 12 um | 11.664 um | c8361e3, run 26 (`make route-cluster`) |
| SLVT share | at most 32% | engine 20.71%, top 9.88% | c8361e3, run 26 (`make measure-vt`) |
| static IR drop | 0.8% engine, 1.7% top | engine 0.222% VDD, 0.257% VSS; top 0.581% VDD, 0.478% VSS (estimates) | c8361e3, run 26 |
| power, TT, workload | reported | engine 112.0 mW, top 933.8 mW (estimates, typical-only SRAM power) | c8361e3, run 26 |
| port-register skew | 5% of the period or 30 ps | engine 12.2 ps, top 9.7 ps (sign-off) | c8361e3, run 26 |
| DRC and LVS | clean | clean at both levels (DRC on the sign-off command's sample: 146 of 729 engine windows, 1,524 of 7,616 top windows) | c8361e3, run 26 |
| engine size (planned 28,000 instances) | corrected at first synthesis | 61,272 cells synthesized, 90,926 in the final layout, fill, decap and taps aside | c8361e3, run 26 |
| top size (planned 16,000 instances) | corrected at first synthesis | 42,602 cells synthesized, 63,386 in the final layout | c8361e3, run 26 |
| scan chains | 8 per engine, 4 at the top | 8 of 2,262 to 2,263 flops; 4 of 3,065 to 3,066; all 68 chains shift | c8361e3, run 26 (`make scan-shift`) |
| four-state reset checks | no unknown control output after reset | pass at both levels | c8361e3, run 26 (`make xcheck-engine xcheck-cluster`) |
| RTL line and branch coverage | 90% each | engine 99.8% and 98.9%, top 99.6% and 99.1% | c8361e3, run 26 |
| mutants | 26 of 30, and 14 of 20 in control | engine 28 of 30 and 15 of 20; top 23 of 30 and 15 of 20, 23 of 27 with the three proved survivors replaced | c8361e3, run 26 (`make mutant-proofs` in CI) |
| equivalence, engine placed netlist against the RTL | proved | proved | every CI run, `make equiv` |
| layer RC correlation | mean within 3%, 95% within 8% | engine -0.47%, 99.6%; top +2.09%, 97.5% | c8361e3, run 26 (`make measure-rc`) |
| stage margins 70 / 45 / 20 / 0 ps | 95% of 1,000 worst endpoints | engine 99.7%, 97.8% and 88.3% after placement, tree and global route (missed after global route); top 97.6%, 99.9% and 98.6% | c8361e3, run 26 (`make measure-margins`) |
| resolved hand-off SDC | the repository's SDC, readable alone | every port's setup and hold slack within 0.01 ps of the repository's SDC, both levels, both modes, SS and FF | c8361e3, run 26 (`make measure-handoff-sdc`) |
| CI wall time | about 20 minutes | 14.6 minutes at c8361e3, beside the clean run 26 (11.3 minutes alone at 85dd82c) | c8361e3 (`.ci/run`) |

Run records and the table of runs are in `runs/`. The per-layer RC table and its
derivation are in the Rhinoceros-DCMP Cluster Specification, section 8, and what
chip integration needs, with the hand-off views, in the Rhinoceros-DCMP Cluster
Integration Notes. Both are in `doc/`.

## Open items

The layouts and figures above come from the clean run 26 at commit c8361e3, whose
layouts equal run 25's; the flow options that commit ce66acc adds are off at both
levels. The commits after c8361e3 change documents only. Release 1.0 (tag `v1.0`, commit
a149c43, run 21) is the earlier release. On the layouts of runs 24 and 25, which are the
same as run 26's, the engine's release run (`signoff run signoff/dcmp_engine.toml --release`) says
SIGNOFF PASS with 28 checks (run 24), and the top's says SIGNOFF FAIL with 28 checks
passed and the mutant draw failed, as the open `tool:` row must under the release bars
(run 25).

Open:

- the top's all-modules mutant draw, 23 of 30 against 26. Survivors 0, 3 and 15 are
  proved equivalent by `make mutant-proofs`, which the sign-off command cannot do at
  this size (a `tool:` row, tried again with the command's version 1.6d in runs 24
  and 26).
  Survivor 10 was proved only under an input rule. Survivor 25 changes a byte past the
  payload end, which 13,164 probe packets never showed at the ports (run 23). Two
  survivors (4 and 13) left every output and cycle count unchanged in three probe sets
  each. In the whole run of run 24 the check did not run at all, because the command's
  RTL reader stopped with a heap error; in runs 25 and 26 and the release run it ran
  and gave 23 of 30 again.
- the engine's stage margin after global routing, 88.3% against 95%. The misses lie
  on long nets through the macro channels, whose detailed routes jog round their
  neighbours and read up to 27% more capacitance than the global routes. Eight trial
  builds (run 23) did not lower it without a loss of setup slack. Estimated from the
  kit's extraction rules (run 24), the engine met every stage margin, but its
  global-route estimate read the worst paths 3.35% slow against the bound of 3%, its
  hold fell from 9.0 to 4.5 ps, and the top built on it missed hold. A scaled copy of
  the rules met the bound on the mean and missed the margins at every stage. With
  shares of taken tracks fitted on the engine for each layer (run 25), the margin after
  global routing passed (95.2%) and the one after the tree missed (94.6%), on the
  output register, whose read data runs about 220 um down and up a macro channel; the
  top built on that engine missed hold by 1.3 ps. With the shares on the global-route
  estimates alone (run 26), the engine kept its placement and tree and met every stage
  margin (99.4%, 98.1%, 98.5%), with an RC mean of +2.85% and setup and hold of +55.0
  and +9.9 ps, but the top built on it missed its own stage margin after placement
  (73.6%) and its RC mean (+3.15%), so the engine keeps the one share.

Weaknesses:

- the top's hold closes in narrow windows that move with each engine build. Built on
  two trial engines of run 24, with its own RTL, constraints and settings unchanged,
  the top missed hold by 11.9 ps on the egress ready paths and by 2.0 ps on 31
  ingress paths. On the ready paths the 5% derates take about 111 ps of the window,
  since the port budgets count from the mean register arrival with no common clock
  path credited. A register behind `m_axis_tready`, with a third entry in the egress
  queue, or a shorter tree at the top would widen it (run 23). On the trial engine of
  run 25 the top missed hold there by 1.3 ps with 16.1 ps of setup, because the
  scripted change's setup floor rests on a router-to-sign-off difference measured on
  one layout.
- the engine's global-route estimate reads nets longer than 50 um about 7% below
  their extraction, and nets of 5 to 20 um about 1% above (run 25).
- the top's stage margins and flat hold depend on the engine build as well: on the
  trial engine of run 25 they fell to 77.3%, 89.1% and 94.6%, and -5.1 ps. On the trial
  engine of run 26 the margin after placement fell to 73.6%: the hold of the egress data
  outputs lies within a few picoseconds of 0 ps before routing, and that build's hold
  repair on the global routes put delay cells on 346 of the 512, which cost them 18 ps of
  setup at sign-off on the median. A top whose registers hang on a clock trunk of their own
  (run 26) did not widen these windows, since the registers' own tree is about 460 ps
  deep.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` the partition, `cluster/` the top |
| `tb/` | the engine and cluster testbenches, the SRAM bench model, four-state checks |
| `model/`, `tests/` | the Python reference model, its tests, the case generator and the generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up, and the Tcl flow library with each level's setup, floorplan, grid and clock files |
| `checks/` | the project's own measurements (floorplan and scan, Vt mix, port skew, stage margins, RC correlation, flat timing, resolved SDC against the repository's, and the fit of track shares by layer) |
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
stage margins, RC correlation, flat timing and the resolved SDC comparison). In run 26 the layouts and both whole
runs took 2 hours 11 minutes (2 hours 15 minutes in run 25, 2 hours 33 minutes in run 24). `make views` writes the hand-off views into `build/handoff/`, with an SDC for each mode
and sign-off corner whose port delays are resolved, `make
route-pictures` draws the pictures, and `make help` lists the other targets.

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and ImageMagick for pictures, Yosys and SymbiYosys for the mutant proofs, KLayout for the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with `tests/requirements.txt`.
