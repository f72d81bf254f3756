=================================
Run 21: Release Run at a149c43
=================================

1 Run
=====

Both levels were rebuilt from a clean clone of commit a149c43, with the
per-layer RC of run 20 and the engine core frozen at RTL freeze, by
``make signoff SIGNOFF_OPTIONS=--record``. The target built the engine, ran
its whole sign-off (``-j 5``) beside the top's layout and the top's scripted
change, then the top's whole sign-off (``-j 10``) beside the measurements.
Synthesis to the engine's views took 4 minutes, and the top's layout with
its scripted change and views 8 minutes. The engine's whole run took about 40 minutes and the top's
97 minutes, 97% of it in the DRC deck.

Two things went wrong in the run, and neither touched a layout. The top's
timing-only run for the measurements doubled the memory of the top's timing
sessions, so it was stopped by hand. A process match used for that also
stopped one timing session of the top's whole run, whose timing checks then
ended in ERROR. The timing checks and the level check of the top were run
again on the same layout at bcb9285, whose changes after a149c43 are the
cluster bench, documents and the pending list (``--only corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,levels --record``,
15 minutes). The measurements were run by hand on the same layouts. Since
this run the measurements of ``make signoff`` read the whole runs' folders
once both have ended, and no timing-only run is made.

2 Engine
========

The engine's whole run said::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A in a clone without the locked limits beside it, and
the record check wrote the figures that ``runs/signoff.csv`` now holds. The
main figures are given in the following table.

=============================== =================== ===================
figure                          run 12 (ef80e6b)    run 21 (a149c43)
=============================== =================== ===================
setup slack, SS                 +60.0 ps            +22.4 ps
hold slack, FF                  +5.4 ps             +7.3 ps
die                             68,083 um2          68,055 um2 (frozen)
utilization                     52.77%              52.71%
cell area                       12,750 um2          12,612 um2
IR drop, VDD and VSS            0.25%               0.252%, 0.243%
power, TT (estimate)            112.1 mW            111.4 mW
control mutants                 13 of 20            15 of 20
DRC                             0 violations        0 violations, 146 of 729 windows
=============================== =================== ===================

3 Top
=====

The top's whole run passed 18 checks, among them DRC (0 violations in 258
rules on the command's sample of 1,524 of 7,616 windows, 5,802 s), LVS,
IR drop (0.593% on VDD and 0.439% on VSS, limit 1.7%), power (933.9 mW,
an estimate), goals (4.171 bytes a cycle per offset against 3.5, die
751,015 um2), gatesim, bench, crossings and routing. Its mutant draw caught
22 of 30 with the bench of a149c43. The run on the same layout at bcb9285
passed all nine checks it ran::

    figures: period_ns=0.9375 setup_slack_ns=0.00477 hold_slack_ns=0.004203 timed_endpoints=58890 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL dcmp_cluster (not signed off): 9 passed; not applicable: record; not run: ...

The worst setup path is still ``m_axis_tready`` into the egress queue's read
pointer (+4.8 ps at SS), whose window is 274 ps (specification, section 6.4).
It is limited by the input's external delay of 609 ps and the 5% OCV derate
on the top's clock insertion of 654 ps (mean register arrival at SS), not by its logic. The scripted
change gave its endpoints the next faster flavour. A shorter top clock
tree, or registering ``m_axis_tready`` behind a skid buffer, would widen it.
The minimum period that the engine's view gives the top is 926.8 ps, 10.7 ps
inside the clock. The bench at bcb9285 (``--only design,bench,coverage,
mutants``) caught 23 of 30 mutants against the bar of 26.

4 Measurements
==============

The project's own figures on the layouts of this run are given in the
following table.

======================================= ======================== ========================
figure                                  engine                   top
======================================= ======================== ========================
RC correlation, mean error              -0.12%                   +3.26% (limit 3%)
RC correlation, paths within 8%         99.7%                    87.5% (95% needed)
margin after placement (70 ps)          58.7% (95% needed)       98.8%
margin after the clock tree (45 ps)     85.6% (95% needed)       100.0%
margin after global route (20 ps)       88.6% (95% needed)       96.2%
SLVT share                              16.90%                   11.92%
port register skew                      11.7 ps (bar 30 ps)      5.1 ps (bar 30 ps)
scan shift                              8 chains, 2,262-2,263    68 chains
four-state reset check                  pass                     pass
flat timing, four sessions              pass                     pass
======================================= ======================== ========================

At the top, 110 of the 125 paths outside 8% run from ``s_axis_tdata`` into
``u_ingress_stage.entry`` through the input hold delay cells, whose load the
estimate puts about a third above the extraction (run 20). Without them the
top's mean error is 2.89% with 97.3% of paths within 8%.

The engine's route-stage estimate is unbiased (its median endpoint lands
0.2 ps from its stage slack), but 4,043 hold buffers are added after
detailed routing, and the last nets into the ``u_window.u_output.out_data``
registers read up to twice the estimated slew at sign-off. The stage
estimates see neither, and 76 of the 114 route-stage misses lie on those
registers. Before routing, the misses lie on ``u_parse.u_staging``,
``u_window.u_output`` and ``u_parse.u_aligner``.

Flat timing read the top at +3.7 ps of setup against +4.8 ps alone, and the
engines at +22.0 ps against +22.4 ps. Hold read within 0.4 ps of each
level's own figure.

5 Not checked
=============

The top's whole run at a149c43 has no timing result of its own, and its
mutant figure predates the cluster bench of 9065263.

6 Release runs
==============

Both levels were run with ``--release`` on the layouts of this run, at
bcb9285, each into a folder of its own. The engine's said::

    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dcmp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's first release run was stopped by the machine's memory limit in its
DRC deck, when its own process had grown to 20 GB beside the engine's
release run and a CI run. Of the checks that it had finished, two failed.
The mutant check stopped while the tool read the RTL::

    ERROR mutants      0 of 1 items passed, 67 s
            error run: Yosys cannot read the RTL: 1/1: $u_cluster_counters.error$59000

The same check ran in the second release run and in the whole run, so the
stop is the tool's and does not repeat every time. The gate-level runs
failed the new streams run with ingress gaps at seed 2, at both netlists::

    %Fatal: cluster_tb.sv:1218: Assertion failed in cluster_tb.last_beat_chunk: last beat probe: no payload length found

That is a fault of the bench: the probe of commit 9065263 tried 200 lead
lengths for a payload that ends 33 bytes into its last beat, and a seed can
miss all of them. Commit 03a7bbb steps through one beat of lengths with new
elements each try. The cluster bench then passed at seeds 2 and 3 in the
RTL, and ``--only bench,gatesim`` on the same layout passed 24 of 24 items.
A second release run of the top, at bcb9285 and so with the old probe, was
started alone and was still in its DRC deck when this record was written.
With its mutant draw open it cannot pass the release bars.
