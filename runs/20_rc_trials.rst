===================================
Run 20: Per-Layer RC Trial Builds
===================================

1 Run
=====

The technology set-up was changed to derive the estimation RC of M1 to M7
from the kit's extraction rules (commit f18a0ac), and both levels were built
from a clean folder and measured (``make signoff``). Further engine builds
then tried other settings of the same derivation, each from a clean folder
with its own sign-off timing run (``--only slack``), stage margins and RC
correlation (``make measure-margins-dcmp_engine measure-rc-dcmp_engine``).
Other shares were also tried without a rebuild, by timing the same final
layouts again with a changed table. None of these builds was committed as a
result. They chose the settings of commit a149c43, whose run is run 21.

2 Resistance
============

The extracted resistance of the 38,913 engine nets longer than 5 um was
fitted against each net's routed length on each layer and its vias (first
build, sign-off extraction of the slow corner). The fit gave 29.70, 31.28,
18.03, 18.99 and 11.87 ohm per um on M2 to M6, equal within 0.1% to the
rules' ``RESOVER 0`` figures that the set-up takes, and 17.6 to 17.8 ohm for
the vias up to V3 and 12.2 ohm above, against the platform's 17.2 and 11.8.
The resistance needs no fitted factor.

3 Capacitance and repairs
=========================

The figures of the builds are given in the following table. The share is
that of the neighbouring tracks that the routed estimate counts as taken,
and the pre-route column says which wire the estimate takes before routing.

===================== ===== ======= ======== ======= ============= ===================
build                 share before  engine   engine  engine RC     engine margins
                            routing setup    hold    mean, 8%      70 / 45 / 20 ps
===================== ===== ======= ======== ======= ============= ===================
first (f18a0ac)       0.5   0.5     +6.6 ps  +6.3 ps -2.01%, 98.7% 41.9 / 65.3 / 56.1%
trial A               0.65  both    -0.8 ps  +2.5 ps +4.48%, 96.1% 96.6 / 96.8 / 96.6%
trial B               0.6   both    +45.0 ps +4.0 ps +1.31%, 98.8% 93.4 / 99.1 / 95.1%
trial B, hold 12 ps   0.6   both    +42.6 ps +6.4 ps +1.49%, 99.0% 93.8 / 99.3 / 94.5%
trial B, wires 100 um 0.6   both    -1.8 ps  +5.9 ps not measured  88.8 / 92.3 / 89.3%
===================== ===== ======= ======== ======= ============= ===================

In the first build the engine missed three checks of its whole sign-off
run: four pins over the 320 ps slew limit at the slow corner, the die
(68,083 um2, derived from utilization, against the frozen 68,056 um2), and
the recorded figures. Its timing view then gave the top a minimum period
3.5 ps above the clock's, the only miss of the top's timing run (setup
+4.0 ps, hold +6.0 ps). The top's RC correlation read +0.45% and 98.3%, its
stage margins and its flat timing in all four sessions passed. The top's
whole run was stopped by the machine's memory limit, since it ran beside the
engine's whole run and the timing runs of both levels.

Counting both tracks as taken before routing made the repair before routing
keep room for the wires, and the engine's setup at sign-off rose by about
40 ps in trial B. With a share of 0.65 the routed estimate ran 4.5% high
and the repair spent its effort on paths that did not need it. Repairing
hold to 12 ps from the clock tree on moved 7,618 hold buffers ahead of
routing, but did not change the margins, and a 100 um wire limit made every
figure worse. Neither was kept.

The engine's margin misses after placement and global routing lie on the
``u_window.u_output.out_data`` registers. Their last net is long, and the
extraction gives it twice the estimated slew (205 ps against 103 ps on
``out_data[24]`` in the hold trial). No share of the capacitance removes
that, and the cause in the routed net was not traced further.

4 Shares on the same layouts
============================

The following table gives the RC correlation of other shares, timed on the
final layouts of the first build and of trial B without a rebuild.

=================== ================ ================ ================ ================
share               engine, first    top, first       engine, trial B  top, trial B
=================== ================ ================ ================ ================
0.5                 -2.01%, 98.7%    +0.45%, 98.3%    -0.90%, 99.2%    +1.18%, 95.2%
0.55                -0.53%, 99.3%    +1.47%, 97.0%    +0.11%, 99.2%    +2.60%, 93.8%
0.6                 +1.01%, 99.1%    not timed        +1.31%, 98.8%    +4.01%, 87.8%
0.7                 +4.16%, 94.0%    not timed        not timed        not timed
=================== ================ ================ ================ ================

A share of 0.55 keeps both levels' mean error inside 3% on both builds. On
trial B's top, 59 of the 62 paths outside 8% run from ``s_axis_tdata`` into
``u_ingress_stage.entry``, through a hold delay cell at the input whose load
the estimate puts at 10.1 fF against 7.6 fF extracted. Lower shares on M6
and M7 alone did not change that.

5 Not checked
=============

The trial builds were not taken through a whole sign-off run, and the top
was built only in the first build and in trial B. The margins and the
correlation of the committed settings are those of run 21.
