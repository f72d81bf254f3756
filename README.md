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

*The cluster's final layout (clean run 29, commit b8e6998): eight engines (pink) in
two mirrored rows, each with its 16 window SRAMs (blue) and its logic band facing the
spine that holds the top logic; ingress on the west edge, egress on the east edge,
AXI4-Lite, clocks, resets and scan at the south middle. Routing is left out. Drawn by
`flow/lib/picture.tcl` (`make route-pictures`); larger pictures of both levels are
`doc/images/cluster_placed.png` and `doc/images/engine_placed.png`.*

**The design is not signed off.** Both levels were rebuilt from one clean clone of
commit b8e6998 by `make signoff SIGNOFF_OPTIONS=--record` in 2 hours 14 minutes (run 29 of the
run log in `runs/`), and `make signoff` ended with status 2, because the engine's
placement margin, one of the project's own scripts, failed. The engine's whole run
says SIGNOFF PASS: setup +55.0 ps, hold +9.9 ps, DRC and LVS clean, IR drop 0.26%.
The top's whole run says SIGNOFF OPEN: 27 checks pass (setup +4.6 ps, hold +3.4 ps, DRC
and LVS clean, IR drop 0.62%, the engine views and the level check included), and its
all-modules mutant draw catches 23 of 30 against a bar of 26. The sign-off command
does not try to prove survivors equivalent at this size. The project's own proofs
(`make mutant-proofs`) show that three of the survivors change no output, which would
make the draw 23 of 27 (85.2%, bar 85%). That row is open with a `tool:` reason. Read
against the constraints as sign-off reads them, the engine's stage margin after
placement lands 92.4% of its 1,000 worst endpoints within 70 ps, against 95%, and
that target is missed. Both open items, with their causes, stand in
`signoff/pending`, and the section on open items below lists them with the
weaknesses, first among them the top's ready paths, which meet setup and hold with
a few picoseconds to spare.

## Targets and results

Each figure names the commit and the run of the run log that made it. Run 29 is the
clean run of commit b8e6998, and its measurements come from `make signoff` in the same
clone. Paths through the window SRAMs, and the SRAM power, rest on the typical-only
SRAM view, so those figures are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; the release run also SIGNOFF PASS, 28 checks | b8e6998, run 29 (`signoff run signoff/dcmp_engine.toml`); release run: 624c7c0, run 27, on the same engine layout |
| top sign-off | SIGNOFF PASS | open: SIGNOFF OPEN, 27 checks passed, the mutant draw open (`tool:` row); the release run said SIGNOFF FAIL on that row alone, 28 checks passed | b8e6998, run 29; release run: 624c7c0, run 28, on the layout of run 27 |
| engine setup slack, SS, every mode | 0 ps | +55.0 ps | b8e6998, run 29 |
| engine hold slack, SS, TT and FF | 0 ps | +9.9 ps (FF) | b8e6998, run 29 |
| top setup slack, SS | 0 ps | +4.6 ps (`m_axis_tready` to the egress queue's `has_space`) | b8e6998, run 29 |
| top hold slack, SS, TT and FF | 0 ps | +3.4 ps (FF, `s_axis_tdata[505]` to an ingress entry) | b8e6998, run 29 |
| flat timing across both levels | setup and hold met | met in both modes at SS and FF; top +4.3 ps setup (`m_axis_tready` to `has_space`, SS), +1.8 ps hold (`m_axis_tready` to the egress read pointer, FF); engines +55.0 ps, +9.9 ps | b8e6998, run 29 (`make measure-flat`) |
| copy latency | at most 13 cycles | 10 cycles for a copy whose tag opens a data beat, asserted exactly | b8e6998, run 29 (engine bench `test=copy_latency`) |
| sustained egress per parse offset | at least 3.5 B/cycle | 4.171 B/cycle (PARSE_WIDTH 8) | b8e6998, run 29 (cluster bench `test=workload`, goal of the top's run) |
| engine utilization | 52% | 53.05% | b8e6998, run 29 |
| outlines | frozen at RTL freeze | engine 260.928 x 260.820 um, top 1,118.880 x 671.220 um | b8e6998, run 29 (goals) |
| channels between engines | at most 12 um | 11.664 um | b8e6998, run 29 (`make route-cluster`) |
| SLVT share | at most 32% | engine 20.96%, top 7.74% | b8e6998, run 29 (`make measure-vt`) |
| static IR drop | 0.8% engine, 1.7% top | engine 0.221% VDD, 0.255% VSS; top 0.618% VDD, 0.434% VSS (estimates) | b8e6998, run 29 |
| power, TT, workload | reported | engine 112.1 mW, top 933.6 mW (estimates, typical-only SRAM power) | b8e6998, run 29 |
| port-register skew | 5% of the period or 30 ps | engine 12.8 ps, top 9.0 ps (sign-off) | b8e6998, run 29 |
| DRC and LVS | clean | clean at both levels (DRC on the sign-off command's sample: 146 of 729 engine windows, 1,524 of 7,616 top windows); the router's check of every routed wire found no violation and no wiring fault after detailed routing, after fill and after the top's scripted change, and the flow now fails a stage on any | b8e6998, run 29 |
| engine size (planned 28,000 instances) | corrected at first synthesis | 61,272 cells synthesized, 92,107 in the final layout, fill, decap and taps aside | b8e6998, run 29 |
| top size (planned 16,000 instances) | corrected at first synthesis | 43,315 cells synthesized, 63,850 in the final layout | b8e6998, run 29 |
| scan chains | 8 per engine, 4 at the top | 8 of 2,262 to 2,263 flops; 4 of 3,065 to 3,066; all 68 chains shift | b8e6998, run 29 (`make scan-shift`) |
| four-state reset checks | no unknown control output after reset; every `scan_out` bit low in the RTL | pass at both levels (control outputs b8e6998, run 29; `scan_out` checked in every cycle from the first since 5db4c46, and seen to fail at both levels with the engine's tie of `scan_out` removed) | 5db4c46 (`make xcheck-engine xcheck-cluster`) |
| RTL line and branch coverage | 90% each | engine 99.8% and 98.9%, top 99.6% and 99.1% | b8e6998, run 29 |
| mutants | 26 of 30, and 14 of 20 in control | engine 28 of 30 and 15 of 20; top 23 of 30 and 15 of 20, 23 of 27 with the three proved survivors replaced | b8e6998, run 29 (`make mutant-proofs` in CI) |
| equivalence, engine placed netlist against the RTL | proved | proved | every CI run, `make equiv` |
| layer RC correlation | mean within 3%, 95% within 8% | engine +2.85%, 98.9%; top +1.87%, 97.3% | b8e6998, run 29 (`make measure-rc`) |
| stage margins 70 / 45 / 20 / 0 ps | 95% of 1,000 worst endpoints | not met: engine 92.4%, 98.1% and 98.5% after placement, tree and global route; top 97.7%, 100.0% and 98.9%; the placement stage's slack is read against the constraints as sign-off reads them | b8e6998, run 29 (`make measure-margins`) |
| resolved hand-off SDC | the repository's SDC, readable alone | every port's setup and hold slack within 0.01 ps of the repository's SDC, both levels, both modes, SS and FF | b8e6998, run 29 (`make measure-handoff-sdc`) |
| CI wall time | about 20 minutes | 17.2 minutes at b8e6998, beside the clean run 29 (11.3 minutes alone at 85dd82c) | b8e6998 (`.ci/run`) |

Run records and the table of runs are in `runs/`. The per-layer RC table and its
derivation are in the Rhinoceros-DCMP Cluster Specification, section 8, and what
chip integration needs, with the hand-off views, in the Rhinoceros-DCMP Cluster
Integration Notes. Both are in `doc/`.

## Open items

The layouts and figures above come from the clean run 29 at commit b8e6998. It
holds the mended register slave, whose ports now close at the edge that first
samples `csr_rst_n` low and which answers and writes only on a handshake; the
flow's failing router checks; the placement margin read as sign-off reads the
constraints; and a scripted change that reads every port path against each
corner's own reference register. The commits after b8e6998 change documents only.
Release 1.0 (tag `v1.0`, commit a149c43, run 21) is the earlier release. The
engine's layout of run 29 is that of runs 27 and 28, on which the engine's release
run (`signoff run signoff/dcmp_engine.toml --release`) said SIGNOFF PASS with 28
checks (run 27). The top's release run was not repeated on the layout of run 29.
On the layout of run 27 it said SIGNOFF FAIL with 28 checks passed and the mutant
draw failed, as the open `tool:` row must under the release bars (run 28).

Open:

- the top's all-modules mutant draw, 23 of 30 against 26. Survivors 0, 3 and 15 are
  proved equivalent by `make mutant-proofs`, which the sign-off command cannot do at
  this size (a `tool:` row, tried again with the command's version 1.6d in runs 24
  and 26 to 29, and alone at 5af3fab, with the same 23 of 30 and the same survivors).
  Survivor 10 was proved only under an input rule. Survivor 25 changes a byte past the
  payload end, which 13,164 probe packets never showed at the ports (run 23). Two
  survivors (4 and 13) left every output and cycle count unchanged in three probe sets
  each. In the whole run of run 24 the check did not run at all, because the command's
  RTL reader stopped with a heap error; in runs 25 to 29 and the release runs it ran
  and gave 23 of 30 again.
- the engine's stage margin after placement, 92.4% against 95% (run 29). Read with the
  30 ps of setup uncertainty that the flow adds before the tree, as up to run 28, the
  same layout lands 99.4%. Read as sign-off reads the constraints, 76 endpoints lose
  80 to 120 ps from placement to sign-off, about 50 ps of it with the clock tree and
  34 ps with global routing, and keep 55 ps or more of setup at sign-off. Most of them
  are the window's output data registers. Over the 1,000 endpoints the tree takes 35
  ps at the median, 10 ps more than the specification's derivation of the margins
  gives it.

Closed in run 29: the register slave's response after a register reset that cut its
transaction, and its writes from the bus of a master in reset (the cluster bench's
reset run now cuts 168 accesses and finds no miss, against 33 misses before the
mend); router violations and wiring faults that only printed a count (each now fails
its stage, and the clean run found none at any of the three places).

Closed in run 27: the engine's stage margin after global routing (88.3% in runs 23 to
26, 98.5% now).

Closed in run 28: the egress outputs at +0.0 ps of setup in flat timing.

Weaknesses:

- the top's port figures depend on the timer and on the reference register.
  The sign-off command's timer takes an output delay's reference clock path
  late and credits no common path, so it reads the egress outputs about 65 ps
  better than the usual reading under on-chip variation, which the flow and the
  project's flat timing give (run 28). The port budgets count from one reference
  register near the mean clock arrival, which each timing session picks from its
  own arrivals, and the credit for the clock path that a port's register shares
  with it ranged from 19 to 67 ps between picks (runs 27 and 28). The scripted
  change now closes the egress outputs under the usual reading against each
  corner's own register, to 15 ps of setup at the slow corner.
- the egress ready paths meet setup and hold in a window of 12 to 35 ps for each
  endpoint, and on the layout of run 29 with a few picoseconds on each side: +4.6 ps
  of setup at sign-off and +4.3 ps in flat timing on `has_space`, and +1.8 ps of
  hold in flat timing on the egress read pointer. A picosecond of hold cost 3.6 to
  4.3 ps of setup on most of their cells that were tried. The 5% derates on the port
  paths' unshared clock latency take about 111 ps that the window would otherwise
  have. The scripted change moves a ready path with far more setup than hold to the
  middle of its window (run 29), but cannot widen it. A register behind
  `m_axis_tready`, with a third entry in the egress queue, or a shorter tree at the
  top would widen the window (run 23). A top on a clock trunk of its own (run 26)
  did not.
- the scripted change's setup floor of 10 ps, and the lower bound that it now allows
  on a cell that drives one ready path alone, rest on the router's reading of the
  ready paths, which was 11.3 ps better than sign-off on the layout of run 23,
  within 2 ps of it on a trial of run 27 and 2.7 ps worse on the layout of run 29
  (+1.9 against +4.6 ps). The flow's own extraction
  holds 6.6% more capacitance than the sign-off extraction of the same layout and
  reads the ready paths' hold 3.2 to 3.5 ps better (run 28).
- the cluster bench's register cut sweep reads `CTRL` only after the reset, does not
  judge the register slave's ports while `csr_rst_n` is low, and does not cut a
  master that holds `bready` or `rready` low, an address and data sent in different
  cycles, a read and a write together, an unmapped address or a core reset at the
  same time (run 29).
- the stream ports close one edge after `core_rst_n` is sampled low, which only the
  core reset's minimum of 7 cycles makes safe.
- the engine's global-route estimate with its own shares reads nets of 5 to 20 um
  about 8% high (run 25), and its RC mean is +2.85% against the bound of 3%.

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
`.ci/run` installs what it needs and calls it. `make sim-seeds` runs every run of
both testbenches at ten further seeds with random start values. `make signoff` rebuilds both levels to
GDS, the top's scripted change included, runs the sign-off command on both levels and
then the project's own scripts (scan shift, four-state checks, Vt mix, port skew,
stage margins, RC correlation, flat timing and the resolved SDC comparison). In run 29 the layouts and both whole
runs took 2 hours 14 minutes (1 hour 54 minutes in run 28, 2 hours 4 minutes in run 27). `make views` writes the hand-off views into `build/handoff/`, with an SDC for each mode
and sign-off corner whose port delays are resolved, `make
route-pictures` draws the pictures, and `make help` lists the other targets.

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and ImageMagick for pictures, Yosys and SymbiYosys for the mutant proofs, KLayout for the GDS merge, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with `tests/requirements.txt`.
