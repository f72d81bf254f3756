==================================================
Run 27: Port Budgets, Hold Margins, Engine Shares
==================================================

1 Mutant check again
====================

The top's all-modules mutant draw, a ``tool:`` row, was run again in the
clone of the clean run 26 (commit c8361e3) with ``signoff run
signoff/dcmp_cluster.toml --only mutants -j 8`` and its own output folder.
The command (version 1.6d) took 547 s and gave the same result::

    OPEN  mutants      1 of 2 items passed, 547 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are again 0, 3, 4, 10, 13, 15 and 25 (all modules) and 94,
99, 100, 104 and 107 (control). The row stays open.

2 The top's port paths on the layout of run 26
==============================================

Trial t5 of run 26 met every engine stage margin, but the top built on
that engine missed its own stage margin after placement and its RC mean.
The top's port paths were read on the layout of the clean run 26 to find
why a change of the engine moves them so far.

2.1 Clock arrival of the top's registers
----------------------------------------

Every rising-edge register of the top (12,204) was timed on the global
routes of the flow's database and on the sign-off extraction, and its
clock arrival, midway between early and late, was compared with the mean
of all of them. The spread by group is given in the following table.

===================== ================== ================== ==================
group                 registers          global routes,     sign-off,
                                         SS / FF (ps)       SS / FF (ps)
===================== ================== ================== ==================
all                   12,204             -13.2 to +16.2 /   -9.7 to +15.9 /
                                         -11.8 to +11.4     -9.4 to +10.9
egress stage          1,264              -10.0 to -4.0 /    -9.7 to -4.1 /
                                         -6.5 to +0.7       -6.4 to -0.5
ingress stage         2,160              +5.5 to +14.1 /    +1.8 to +9.5 /
                                         +0.6 to +8.7       -0.9 to +6.8
===================== ================== ================== ==================

The egress registers lie early and the ingress registers late, by up to
10 ps either way, and the global routes already show it. The port budgets
count from one reference register near the mean, so an egress output's
hold and the ingress inputs' hold each lose that much.

2.2 Placement estimate of the port paths
----------------------------------------

Before the tree the budgets count from the ideal clock edge; after it they
count from the mean register arrival, and the 5% derates act on about
650 ps of latency at both ends of a port path, with little common path to
credit. Sign-off read the 1,000 worst endpoints of run 26 against their
placement slack as follows.

======================== ========= ================= ================= ===========
endpoints                count     median loss (ps)  largest loss (ps) over 70 ps
======================== ========= ================= ================= ===========
``m_axis_tdata``         512       47.4              75.1              7
``m_axis_tkeep``         64        53.7              75.8              3
other egress outputs     24        37.7              49.5              0
egress ready paths       20        70.5              104.1             10
other endpoints          380       -18.8             128.7             4
======================== ========= ================= ================= ===========

The margin after placement is 70 ps, so most egress outputs pass it with
about 20 ps to spare. A hold delay cell on such an output, which the
repair on the global routes adds wherever the output's hold reads under
its margin, cost the outputs of t5's top 18 ps of setup at the median
and took 232 of them past the margin at once (run 26).

2.3 The ready paths' window
---------------------------

The egress ready input reaches the output queue's pointer and count
registers through its port buffer, one shared hold buffer, one shared
rebuffer and one AND-OR cell for each register. On the routed databases
of trials t15 and t16 (section 3), steps that the scripted change can take
on these cells were tried one at a time on the router's extraction:

* the AND-OR cell of ``read_pointer[15]`` from the L to the R flavour:
  hold +3.9 ps at FF, setup -16.8 ps at SS;
* the port buffer from the SL to the L flavour: hold +1.5 ps and setup
  -5.4 ps on all 18 endpoints; to the R flavour +4.1 and -14.7 ps;
* the shared rebuffer from the SL to the L flavour: hold +0.2 to +1.5 ps,
  setup -5.7 to -8.2 ps.

Each picosecond of hold costs 3.6 to 4.3 ps of setup on the AND-OR cells
and the port buffer, and more on the rebuffer. In timing sessions of one
corner each on the sign-off extraction, the setup and hold slacks of each
of these endpoints add up to 12 to 35 ps on the trials. With the
committed setup floor of the scripted change (18 ps at the router) these
steps were left untaken, and the ready paths ended between -3.3 and
+1.5 ps of hold at sign-off (trials t14 to t17).

3 Trials
========

Each trial rebuilt the top from synthesis on one of two engines: the
engine of run 26 (committed settings) or the engine of trial t5 (its own
track shares on its global routes). Each was judged by ``--only
parasitics,slack`` and the project's measurements. The engine of t5 was
rebuilt first and gave the same figures as in run 26: margins 99.4, 98.1
and 98.5%, RC +2.85% with 98.9% within 8%. The settings tried were:

* B40: the setup budgets of every ``core_clk`` port hold 40 ps more before
  the tree;
* E40: the egress outputs' setup budget alone holds 40 ps more before the
  tree;
* H12: hold repair before detailed routing keeps 12 ps (5 ps committed);
* S20: hold repair keeps 20 ps of setup slack (none committed);
* F10: the scripted change's hold step aims at 8 ps with a setup floor of
  10 ps (6 and 18 ps committed);
* SC: the scripted change's hold step may also give a slower flavour to a
  cell shared with other endpoints, where every endpoint it reaches keeps
  the floor.

===== ====== ============ ============== ===================== ============== ===========
trial engine settings     setup, hold    margins 70 / 45 / 20  RC mean, 8%    flat hold
                          (ps)           (%)                                  (ps)
===== ====== ============ ============== ===================== ============== ===========
t10   run 26 B40          +14.5, +5.0    98.6 / 99.9 / 46.8    +1.41%, 99.5%  not run
t11   t5     B40          +16.7, -10.4   97.0 / 99.7 / 91.2    +1.04%, 98.6%  not run
t12   run 26 E40          +3.9, +1.2     98.1 / 93.9 / 91.2    +2.10%, 93.9%  +0.9
t13   t5     E40          +11.0, +3.4    99.2 / 100.0 / 37.7   +1.61%, 97.9%  +0.9
t14   run 26 E40 H12 S20  +13.8, -1.7    99.4 / 99.8 / 48.8    +2.33%, 96.3%  -4.0
t15   t5     E40 H12 S20  +14.6, +1.5    98.9 / 99.8 / 99.5    +2.18%, 96.9%  -1.0
t16   t5     E40 H12      +12.9, +0.8    98.7 / 99.7 / 98.7    +1.53%, 98.4%  -1.8
t17   run 26 E40 H12      +16.3, -3.3    99.4 / 100.0 / 99.9   +2.19%, 98.7%  -5.4
t18   t5     t15, F10     +13.4, +2.0    98.8 / 99.8 / 99.5    +2.18%, 96.9%  -0.7
t19   t5     t16, F10     +12.8, +1.4    98.6 / 99.7 / 98.7    +1.53%, 98.4%  -1.1
t20   t5     t18, SC      +8.1, +3.6     98.8 / 99.8 / 99.5    +2.18%, 96.9%  +0.8
===== ====== ============ ============== ===================== ============== ===========

The first sign-off run of t14 stopped with exit code -9 beside three
others and was run again; its figures are from the second. Flat timing was not
run on t10 and t11, whose engine sign-off folder was not at hand.

* B40 (t10, t11): the repair on placement then made the ready paths fast,
  and on t5's engine their hold missed by 10.4 ps (``has_space``), which
  no later repair mended within the setup left. So the ingress and the ready input
  keep their budgets.
* E40 alone (t12, t13): the margin after placement holds on either engine
  (98.1%, 99.2%). On t13 sign-off read every egress output 31 to 55 ps
  below its global-route slack, for the reason given in section 3.1, and
  the hold repair on routed wires, which keeps 8 ps where the one before
  keeps 5 ps, put in 177 delay cells after the last estimate. On run 26's
  engine (t12) the margins after the tree and after global routing and
  the RC share within 8% missed too.
* H12 (t14 to t17): the repair on routed wires then added 2 or 3 delay
  cells (t15, t16). The margin after global routing passed on t5's engine
  (98.7 to 99.5%) and on run 26's engine without S20 (99.9%), and missed
  with S20 on run 26's engine (t14, 48.8%), where the egress outputs read
  28 ps below their global-route slack at the median, again for the
  reason of section 3.1.
* On every trial from t14 the ready paths ended at hold from -3.3 to
  +1.5 ps, and flat timing, which reads them 2.4 to 2.8 ps worse than the
  top alone, missed. F10 (t18, t19) took one more flavour step on
  ``read_pointer[15]``, and SC (t20) one step on the ready input's port
  buffer for 18 endpoints. Only t20 met flat timing, at +0.8 ps.

t20 met every sign-off timing check run and every one of the project's
measurements at both levels that the trials ran. Its settings were
committed as 4be4598, with comments corrected in 624c7c0.

3.1 The reference register
--------------------------

The port budgets count from the clock arrival at one reference register,
the one nearest the mean, which each timing session picks from its own
arrivals. The timer credits a port path with the clock path that its
register shares with the reference register. The egress output
``m_axis_tdata[424]`` was timed at the slow corner on the global routes
and on the sign-off extraction of three trials:

===== ======================== ======================== =================
trial credit on global routes  credit at sign-off       slack, global
                                                        routes / sign-off
===== ======================== ======================== =================
t13   66.9 ps                  19.0 ps                  +42.5 / +7.0 ps
t14   65.9 ps                  19.4 ps                  +109.0 / +71.8 ps
t20   19.0 ps                  19.9 ps                  -3.1 / +0.0 ps
===== ======================== ======================== =================

On t13 and t14 the global-route session picked a reference register whose
clock path the egress registers share nearly to the leaves, and sign-off
one whose path parts from theirs near the root. The egress outputs then
read 40 to 48 ps worse at sign-off than on the global routes, whatever the
wires did. On t20 both picks part near the root. Two sessions on one
extraction can pick differently too: the project's measurement on t20
took ``g_column[3].u_distribution_column.east_data[104]`` and read
``m_axis_tdata[424]`` at +0.01 ps, while the sign-off command took
``g_column[2].u_distribution_column.east_data[87]`` and read no path under
+8.1 ps. Run 28 timed the final layout with that register in the flow's
timer as well, which read ``m_axis_tdata[424]`` at +0.09 ps, so that
difference lies in the two timers rather than in the choice of register
(run 28, section 4.3).

4 Adopted settings (4be4598)
============================

* Engine: its own track shares (M2 0.83, M3 0.58, M4 0.66, M5 0.57 and
  M6 0.67) serve its global-route estimates.
* Top constraints: before the tree, the egress outputs' setup budget holds
  40 ps more (E40).
* Top: hold repair before detailed routing keeps 12 ps and 20 ps of setup
  slack (H12, S20).
* The top's scripted change: hold target 8 ps, setup floor 10 ps, and
  slower flavours on shared cells (F10, SC).

5 Clean run
===========

Both levels were rebuilt from a clean clone of commit 624c7c0 by ``make
signoff SIGNOFF_OPTIONS=--record``, beside a CI run for its first 16
minutes. It took 2 hours 4 minutes and ended with status 0: every one of
the project's own scripts passed::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 915 s
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Two earlier starts did not finish: one from 4be4598 was stopped for the
comment commit 624c7c0, and the next stopped when the trials' folders
filled the disk. CI on a clean clone of 624c7c0 passed in 15.7 minutes
beside the run recorded here.

Every figure that the trials read on t5's engine and t20's top came out
the same. The figures against run 26 are given in the following table.

============================== ===================== =====================
figure                         run 26 (c8361e3)      run 27 (624c7c0)
============================== ===================== =====================
engine setup, hold             +36.7, +9.0 ps        +55.0, +9.9 ps
engine margins 70 / 45 / 20    99.7 / 97.8 / 88.3%   99.4 / 98.1 / 98.5%
engine RC mean, within 8%      -0.47%, 99.6%         +2.85%, 98.9%
engine cells, utilization      90,926, 52.92%        92,107, 53.05%
top setup, hold                +5.8, +5.6 ps         +8.1, +3.6 ps
top margins 70 / 45 / 20       97.6 / 99.9 / 98.6%   98.8 / 99.8 / 99.5%
top RC mean, within 8%         +2.09%, 97.5%         +2.18%, 96.9%
top flat setup (SS), hold (FF) +5.6, +3.5 ps         +0.0, +0.8 ps
top synthesized, placed cells  42,602, 63,386        43,174, 64,142
SLVT engine, top               20.71%, 9.88%         20.96%, 8.71%
IR drop engine, top            0.26%, 0.58%          0.26%, 0.59%
power engine, top              112.0, 933.8 mW       112.1, 933.8 mW
============================== ===================== =====================

The top's synthesis reads the constraints as they stand before the tree,
so the egress budget gave it 572 more cells. DRC and LVS are clean at both
levels, on the same windows of the command's sample as before. The top's
mutant draw caught 23 of 30 again, and the resolved hand-off SDC files
agree with the repository's within 0.01 ps at every port. The top's worst
setup at sign-off is on ``m_axis_tready`` into ``read_pointer[15]`` and its
worst hold on ``m_axis_tready`` into ``has_space``. Flat timing read the
top's setup at +0.0 ps on ``m_axis_tdata[424]``, which the sign-off command
read at +64.8 ps with another reference register (section 3.1).

Commit a48d4c4 then moved the walk along a path's cells, which both hold
steps of the scripted change use, into one procedure. Run on a copy of
the clean run's clone (``make eco-cluster``), the change wrote the same
DEF, netlist and log of its steps as in the clean run.

The engine's release run (``signoff run signoff/dcmp_engine.toml
--release -j 8`` with its own output folder) on the clean run's layout
took 22 minutes and said::

    SIGNOFF PASS dcmp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI on a clean clone of 7917323, beside it, passed in 16.9 minutes.

6 Weaknesses and what was not checked
=====================================

* The top's figures hold for this build. With the same settings on the
  engine of run 26 (t14, t17) the top missed hold by 1.7 and 3.3 ps on the
  ready paths, and t14 missed the margin after global routing. The ready
  paths' window is 12 to 35 ps at sign-off, and the derates on the port
  paths' unshared clock latency take about 111 ps of it.
* The setup floor of the scripted change rests on the router's reading of
  these paths: 11.3 ps better than sign-off on run 23's layout, within
  2 ps on the trials. At the difference of run 23, it could leave a ready
  path about 1 ps short of setup at sign-off.
* Flat timing reads the top's hold at +0.8 ps at the fast corner, on
  ``u_egress_stage.has_space``, and its setup at +0.0 ps at the slow
  corner, on ``m_axis_tdata[424]``.
* The top's release run (``--release``) was not repeated on the layouts
  of run 27; under the release bars its open ``tool:`` row fails it.
* The trials were judged by the parasitics and slack checks and the
  project's measurements; their DRC, LVS, power and IR drop were not run
  (the clean run ran them on t20's settings).
  The cell-step figures of section 2.3 are the router's, on one database.
