=======================
Rhinoceros-DCMP Run Log
=======================

1 Runs
======

The runs of the engine ``dcmp_engine`` and the top ``dcmp_cluster`` so far
are listed in the following table. Runs 01 to 10 each have a record of their
own, listed in section 2. A figure that no run has produced yet reads "not run". The run 11 rows are
the flow's own final timing of the top, not sign-off figures.

================================== ================ ========================== ========= ========= ======== ======== ======= ===========================
run                                commit           stage reached              WNS       TNS       hold     overflow DRC     area or cells
================================== ================ ========================== ========= ========= ======== ======== ======= ===========================
01 engine synthesis, width 8       8091249          synthesis                  +7 ps     not run   not run  not run  not run 62,719 cells, 30,956 um2
01 engine synthesis, width 16      8091249          synthesis                  +28 ps    not run   not run  not run  not run 76,164 cells, 32,520 um2
01 top synthesis                   f8add66          synthesis                  0 ps      not run   not run  not run  not run 41,233 cells, 5,948 um2
02 engine placement                f8add66          detailed placement         +94.2 ps  0 ps      not run  0        not run 86,559 instances, 51.5%
03 top placement                   f8add66          detailed placement         -101.3 ps -194.5 ps not run  0        not run die 1,118.880 x 671.220 um
03 top placement, reset budget     cac6504          detailed placement         +78.8 ps  0 ps      not run  0        not run die 1,118.880 x 671.220 um
04 workload, width 16              not recorded     cluster bench, 2.086 B a   not run   not run   not run  not run  not run not run
                                                    cycle per offset
04 workload, width 8               f8add66          cluster bench, 4.171 B a   not run   not run   not run  not run  not run not run
                                                    cycle per offset
engine bench, 7 runs               8fe1dfc, f8add66 engine bench, all pass,    not run   not run   not run  not run  not run not run
                                                    copy latency 10 cycles
cluster bench, 8 runs              f8add66          cluster bench, all pass    not run   not run   not run  not run  not run not run
engine mutants                     not recorded     mutants, control draw 12   not run   not run   not run  not run  not run not run
                                                    of 20 against a bar of 14,
                                                    fail
05 engine sign-off                 7fd2089          routed, whole sign-off run +71.8 ps  0 ps      -0.7 ps  0        0       84,876 cells, 52.35%
06 top sign-off, stopped           52c0fcc          routed, sign-off stopped   -4.3 ps   -6.3 ps   -11.4 ps 0        not run die 1,118.880 x 671.220 um
07 engine sign-off, recorded       8acb990          routed, whole sign-off run +49.4 ps  0 ps      +4.1 ps  0        0       90,828 cells, 52.91%
07a engine routing check again     8acb990          routing check passes       not run   not run   not run  0        0       90,828 cells
08 RC correlation and margins      8acb990, 53ba73f measurement scripts        not run   not run   not run  not run  not run engine RC 6.35%, top 3.27%
09 top sign-off, stopped           53ba73f          routed, sign-off stopped   -26.5 ps  -258.9 ps met      0        not run die 1,118.880 x 671.220 um
11 clock insertion, LVT M4-M7      4386f66          routed, flow final report  -16.4 ps  not run   +4.9 ps  not read not run top latency 868 ps late, SS
11 clock insertion, SLVT M6-M7     ef80e6b          routed, flow final report  +2.1 ps   not run   +8.1 ps  not read not run top latency 680 ps late, SS
12 engine sign-off                 ef80e6b          routed, whole sign-off run +60.0 ps  0 ps      +5.4 ps  not read 0       90,215 cells, 52.77%
13 top sign-off, stopped for ECO   ef80e6b          routed, sign-off stopped   -3.9 ps   -3.9 ps   met      not read not run die 1,118.880 x 671.220 um
13 top sign-off after the ECO      f8dd137          ECO, sign-off stopped      +5.1 ps   0 ps      +7.4 ps  not read not run die 1,118.880 x 671.220 um
14 flat timing                     f8dd137          flat, both modes, SS, FF   -11.5 ps  not run   -4.2 ps  not run  not run top port paths only
15 flat timing, top reference      f8dd137          flat, both modes, SS, FF   +5.1 ps   not run   +5.5 ps  not run  not run every mode and corner met
16 RC correlation and margins      ef80e6b, f8dd137 measurement scripts        not run   not run   not run  not run  not run engine RC 5.32%, top 6.16%
18 capacitance at 0.85 times       ef80e6b, f8dd137 measurement scripts        not run   not run   not run  not run  not run engine RC 0.29%, top 2.04%
19 top whole sign-off              9f91196          ECO, whole sign-off run    +5.1 ps   0 ps      +7.4 ps  0        0       64,360 cells, 2.089 m wire
20 per-layer RC, first build       f18a0ac          routed, whole engine run   +6.6 ps   0 ps      +6.3 ps  not read 0       engine RC -2.01%, top 0.45%
20 per-layer RC, trial builds      not committed    routed, timing runs        -1.8 to   not run   +2.5 to  not read not run engine only, five builds
                                                                               +45.0 ps            +6.4 ps
21 engine release run              a149c43          routed, whole sign-off run +22.4 ps  0 ps      +7.3 ps  not read 0       90,745 cells, 52.71%
21 top release run                 a149c43, bcb9285 ECO, whole sign-off run    +4.8 ps   0 ps      +4.2 ps  not read 0       63,468 cells, 2.074 m wire
22 top release verdict             a149c43, 0dd1874 ECO, release run           +4.8 ps   0 ps      +4.2 ps  not read 0       fails on mutants alone
22 closure trials                  not committed    routed, timing runs        +8.9 to   not run   -3.75 to not read not run engine B1-B3, top 1 and 3
                                                                               +44.7 ps            +5.7 ps
23 closure trials                  not committed    routed, timing runs        -104.7 to not run   +1.8 to  not read not run engine E1-E8, top T1-T4
                                                                               +36.7 ps            +9.9 ps
23 engine clean run                5104692          routed, whole sign-off run +36.7 ps  0 ps      +9.0 ps  not read 0       90,926 cells, 52.92%
23 top clean run                   5104692          ECO, whole sign-off run    +5.8 ps   0 ps      +5.6 ps  not read 0       63,386 cells, 2.081 m wire
24 estimate trials                 4034170, with    routed, timing runs        +5.9 to   not run   -11.9 to not read not run engine t1, t2, top on each
                                   settings changed                            +23.0 ps            +5.2 ps
24 engine clean run                4034170          routed, whole sign-off run +36.7 ps  0 ps      +9.0 ps  not read 0       90,926 cells, 52.92%
24 top clean run                   4034170          ECO, whole sign-off run    +5.8 ps   0 ps      +5.6 ps  not read 0       63,386 cells, 2.081 m wire
25 share trial t3                  066bad3, with    routed, timing runs        +16.1 to  not run   -1.3 to  not read not run engine and top with the engine's
                                   settings changed                            +44.8 ps            +8.2 ps                   fitted track shares
25 top release run                 4034170          ECO, release run           +5.8 ps   0 ps      +5.6 ps  not read 0       63,386 cells, 2.081 m wire
25 engine clean run                cbd04f9          routed, whole sign-off run +36.7 ps  0 ps      +9.0 ps  not read 0       90,926 cells, 52.92%
25 top clean run                   cbd04f9          ECO, whole sign-off run    +5.8 ps   0 ps      +5.6 ps  not read 0       63,386 cells, 2.081 m wire
26 top mutant check again          cbd04f9          mutant check alone         not run   not run   not run  not run  not run 23 of 30 caught, control 15
                                                                                                                          of 20
26 trials t5, t6, t8               ce66acc, with    routed, timing runs        +3.6 to   not run   -1.9 to  not read not run t5 engine and top, t6 top
                                   settings changed                            +55.0 ps            +9.9 ps                   shares, t8 top trunks
26 engine clean run                c8361e3          routed, whole sign-off run +36.7 ps  0 ps      +9.0 ps  not read 0       90,926 cells, 52.92%
26 top clean run                   c8361e3          ECO, whole sign-off run    +5.8 ps   0 ps      +5.6 ps  not read 0       63,386 cells, 2.081 m wire
27 top mutant check again          c8361e3          mutant check alone         not run   not run   not run  not run  not run 23 of 30 caught, control 15
                                                                                                                          of 20
27 trials t10 to t20               77ae73b, with    routed, timing runs        +3.9 to   not run   -10.4 to not read not run top on the engines of run 26
                                   settings changed                            +16.7 ps            +5.0 ps                   and t5, port budgets, hold
                                                                                                                             margins, scripted change
27 engine clean run                624c7c0          routed, whole sign-off run +55.0 ps  0 ps      +9.9 ps  not read 0       92,107 cells, 53.05%
27 top clean run                   624c7c0          ECO, whole sign-off run    +8.1 ps   0 ps      +3.6 ps  not read 0       64,142 cells, 2.082 m wire
27 engine release run              624c7c0          routed, release run        +55.0 ps  0 ps      +9.9 ps  not read 0       92,107 cells, 53.05%
28 top mutant check again          624c7c0          mutant check alone         not run   not run   not run  not run  not run 23 of 30 caught, control 15
                                                                                                                             of 20
28 top release run, run 27         624c7c0          ECO, release run           +8.1 ps   0 ps      +3.6 ps  not read 0       SIGNOFF FAIL on the mutant
                                                                                                                             row alone
28 engine clean run                16d54fa          routed, whole sign-off run +55.0 ps  0 ps      +9.9 ps  not read 0       92,107 cells, 53.05%
28 top clean run                   16d54fa          ECO, whole sign-off run    +8.1 ps   0 ps      +3.6 ps  not read 0       64,142 cells, 2.082 m wire
29 top mutant check again          0e4bf5d          mutant check alone         not run   not run   not run  not run  not run 23 of 30 caught, control 15
                                                                                                                             of 20
29 first build, top timing         d1aff12          ECO, timing runs           +13.1 ps  not run   +1.9 ps  not read not run flat hold -0.8 ps, mended
                                                                                                                             by 01e0c00
29 engine clean run                b8e6998          routed, whole sign-off run +55.0 ps  0 ps      +9.9 ps  not read 0       92,107 cells, 53.05%
29 top clean run                   b8e6998          ECO, whole sign-off run    +4.6 ps   0 ps      +3.4 ps  not read 0       63,850 cells, 2.061 m wire
================================== ================ ========================== ========= ========= ======== ======== ======= ===========================

The timing figures of runs 01 to 04 are estimates. Synthesis gives its own estimate
of the layout, and placement is timed at the slow corner with ideal clocks.
Paths through the window macros also rest on the typical-only SRAM model.
The overflow figures are those of the global route estimate after placement.
Runs 05 to 07 reach the clock tree, routing and the sign-off command, whose
own extraction and timing at every corner give their figures (the worst
over corners and modes in the table).

The engine bench runs are ``copy_latency``, ``corners``, ``offsets``,
``staging``, ``errors``, ``backpressure`` and ``reset``. The cluster bench
runs are ``workload``, ``backpressure``, ``back_to_back``, ``streams``,
``errors``, ``registers``, ``staging_switch`` and ``reset``. The cluster
bench passed every item (12 of 12) once the counter read in ``test=reset``
was bounded by the chunks that can still leave before the reset reaches the
counters. Until that change to the bench, ``test=reset`` failed on a count
that the interface specification allows.

The engine mutant run draws 26 of 30 over all modules, which meets its bar of
26, and 12 of 20 in the control logic, below its bar of 14, so it fails.
Better tests for the control logic are being written. The cluster mutant run
has no result yet.

2 Records
=========

The records are listed in the following table.

================================ ==============================================================
record                           content
================================ ==============================================================
Run 01, First Synthesis          engine sizes at both widths, and the choice of ``PARSE_WIDTH``
Run 02, Engine Placement         engine outline, placement, equivalence and floorplan checks
Run 03, Top Placement            top outline, the reset path that missed, and the budget change
Run 04, Throughput               workload figure at both widths
Run 05, First Engine Sign-off    the engine's first whole sign-off run, its misses and their causes
Run 06, First Top Sign-off       the top's first sign-off run, stopped for memory, and its misses
Run 07, Recorded Engine Sign-off the engine after its fixes, recorded, with the routing check again
Run 08, Correlation and Margins  RC correlation and stage margins of both levels
Run 09, Top Sign-off at 53ba73f  the top with its new grid and port buffers, its setup miss
Run 10, Mutant Check             mutant figures of both levels and the survivors' groups
Run 11, Clock Insertion          the top's setup miss on the ready input, and the SLVT clock trees
Run 12, Engine Sign-off ef80e6b  the engine's whole run on the SLVT tree, and its mutant miss
Run 13, Top Sign-off ef80e6b     the top on the SLVT tree, its last setup miss and the ECO
Run 14, Flat Timing              both levels flat, and the top's port paths that miss there
Run 15, Flat Timing Reference    flat timing with the port budgets on the top's own registers
Run 16, Correlation and Margins  RC correlation and stage margins of the SLVT-tree layouts
Run 17, Mutant Survivors Again   the engine's mutant 110 and the top's eight survivors, simulated
Run 18, Capacitance Trial        RC correlation with the estimation capacitance scaled
Run 19, Top Whole Sign-off       the top's first whole run to the end, and its recorded figures
Run 20, Per-Layer RC Trials      RC from the extraction rules, and the trial builds that set it
Run 21, Release Run              both levels rebuilt and signed off from one clone, and measured
Run 22, Release Verdict, Proofs  the top's release verdict, mutant proofs, bench guards, trials
Run 23, Closure Trials and Run   engine and top trials, mutant 25 probes, the clean run of 5104692
Run 24, Estimates from Rules     engine estimates from the extraction rules, the top on them, the
                                 clean run of 4034170
Run 25, Track Shares and Run     resolved SDC check, the worst-pair chunk, track shares by layer,
                                 the top's release verdict, the clean run of cbd04f9
Run 26, Shares and Trunks        the mutant check again, track shares on global routes alone
                                 (ce66acc), trials with them, the top on two clock trunks, the
                                 clean run of c8361e3
Run 27, Port Budgets and Run     the mutant check again, the top's port paths and reference
                                 register, trials t10 to t20, the engine's shares and three top
                                 settings adopted (4be4598), the clean run of 624c7c0, the
                                 engine's release verdict on it
Run 28, Timers and Egress        the mutant check again, the top's release verdict on run 27's
                                 layout, the port paths in three kinds of session and two
                                 timers, the egress output step of the scripted change
                                 (16d54fa), bench seeds (27114a2), the clean run of 16d54fa
Run 29, Register Resets, Margins register resets that cut a transaction and the mended
                                 register slave (0e4bf5d), the register cut sweep (0245848,
                                 b8e6998), router checks that fail a stage (c36b71d), the
                                 placement margin read as sign-off reads the constraints
                                 (d1aff12), port paths against each corner's own register in
                                 the scripted change (01e0c00), the clean run of b8e6998
================================ ==============================================================
