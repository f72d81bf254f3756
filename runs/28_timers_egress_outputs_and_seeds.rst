===============================================
Run 28: Timers, Egress Outputs, Bench Seeds
===============================================

1 Mutant check again
====================

The top's all-modules mutant draw, a ``tool:`` row, was run again alone in
the clone of the clean run 27 (commit 624c7c0) with ``signoff run
signoff/dcmp_cluster.toml --only mutants -j 8`` and its own output folder.
The command (version 1.6d) took 520 s and gave the same result::

    OPEN  mutants      1 of 2 items passed, 520 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are again 0, 3, 4, 10, 13, 15 and 25. The row stays open.

2 The top's release run on the layout of run 27
================================================

The top's release run (``signoff run signoff/dcmp_cluster.toml --release
-j 8`` with its own output folder) on the layout of the clean run 27, in
its clone, took 96 minutes and said::

    FAIL  mutants      1 of 2 items passed, 1186 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL dcmp_cluster (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed, DRC and LVS among them. Under the release bars
the open ``tool:`` row fails the run, as on the layouts of runs 24 and 25.

3 Timing views by corner
========================

Each corner's timing view of the engine is written in a session that
loads that corner alone, from constraints without ``set_driving_cell``.
The views of run 27 were read to confirm it: the clock-to-output arc of
``in_credit``, the first in each file, spans 474.97 to 793.37 ps in the
slow view, 346.32 to 551.60 ps in the typical view and 274.71 to
425.68 ps in the fast view, so the fast view carries the fast corner's
delays.

4 The top's port paths in three kinds of session
================================================

Run 27 put the spread between the top's port figures down to the choice
of the reference register. The final layout of run 27 was timed again
with the sign-off extraction at the slow corner (SS) and the fast corner
(FF), to separate the choice of register from the rest.

4.1 One corner loaded
---------------------

The flow's timer, with one corner loaded, timed the top's port paths once
with each of the twelve registers nearest that corner's mean clock
arrival (12,204 registers) as the reference. The port slacks stayed
within 0.3 ps of each other:

============================================= ============== ==============
port path                                     SS             FF
============================================= ============== ==============
``m_axis_tready`` setup, ``read_pointer[15]`` +7.66 to +7.89 --
``m_axis_tdata[424]`` setup                   +0.01 to +0.20 --
``m_axis_tready`` hold, ``has_space``         --             +0.75 to +1.14
``m_axis_tdata[272]`` hold                    --             +1.58 to +1.96
============================================= ============== ==============

Near the mean the choice does not matter on this layout.

4.2 Both corners loaded
-----------------------

The top's scripted change loads both corners and reads the constraints
before the parasitics, so its reference register is the one nearest the
mean at both corners on unloaded wires. In such a session the reference
was ``g_merge[2].u_merge_node.u_queue.entry[0][394]``, whose clock path
the egress register of ``m_axis_tdata[424]`` shares far down: 68.24 ps of
common path were credited at SS, against 19.85 ps in section 4.1, and the
output read +43.9 ps. On trials t13 and t14 of run 27 the registers
that one-corner sessions chose were credited 19 to 67 ps, so on other
builds the choice near the mean can matter too.

4.3 The sign-off command's timer
--------------------------------

The sign-off command times with a timer of a different release than the
flow's. Both were given the same layout, extraction, constraints and
reference register, the one that sign-off chose at SS
(``g_column[2].u_distribution_column.east_data[87]``). The results are
given in the following table.

============================================= ============ ============
port path                                     flow's timer sign-off's
============================================= ============ ============
``m_axis_tdata[424]`` setup, SS               +0.09 ps     +64.85 ps
``m_axis_tready`` setup, ``read_pointer[15]`` +7.63 ps     +8.10 ps
``m_axis_tready`` hold, ``has_space``, FF     +0.82 ps     +3.55 ps
``m_axis_tdata[272]`` hold, FF                +1.65 ps     +46.20 ps
============================================= ============ ============

At an output delay the reference register is the capture clock. The
flow's timer takes its clock path early, at the 0.95 derate, and credits
the common path (19.85 ps), which is the usual reading under on-chip
variation. The sign-off command's timer takes the late clock path, the
same as on the launch side, and credits nothing. The egress outputs
therefore read about 65 ps better at sign-off. At an input delay the
reference register is the launch clock, and both timers read the ready
path's setup within 0.5 ps. Their clock arrivals for the ready path's
hold agree within 0.1 ps; the 2.7 ps between them lie in the data path,
mostly in one ``AO32x1`` gate (19.32 ps against 21.93 ps).

On the final layout of run 27, run 27 ascribed the difference between
the project's flat timing (+0.0 ps) and sign-off (+64.8 ps) on
``m_axis_tdata[424]`` to another reference register. With the same
register the flow's timer reads +0.09 ps, so the difference lies in the
timers. Flat timing, the resolved hand-off SDC files and the flow all
read the egress outputs the usual way.

4.4 Extraction
--------------

The flow's own extraction and the sign-off extraction of the same
layout were compared net by net (69,702 nets). The flow's extraction
holds 6.6% more capacitance in all (342.0 pF against 320.7 pF) and 0.8%
less resistance, and lumps what sign-off keeps as coupling capacitors.
Setting the via resistances of the sign-off extraction (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7) on the layers of the database
before the flow's extraction changed its total resistance by less than
0.0001%. In the scripted change's session, the ready paths' hold read
3.2 to 3.5 ps better on the flow's extraction than on the sign-off
extraction (``has_space`` +1.62 against -1.83 ps, ``read_pointer[15]``
+4.81 against +1.61 ps), and their setup within 0.2 ps. Reading the SPEF
once or once for each corner gave the same figures.

5 Egress outputs in the scripted change (16d54fa)
=================================================

The scripted change now reads the egress outputs against each corner's
own reference register, as a one-corner session and the hand-off SDC
files do. It reads the constraints again with the port budgets counted
from the slow corner's register, reads each output's hold at the fast
corner as that corner's own register gives it, through a shift measured
once for each output, and gives the cells
that drive one output alone a faster flavour until the output keeps
15 ps of setup at SS, where its hold at FF keeps 5 ps and a register's
own input keeps its slack. It then reads back the constraints of the
session, with its own reference registers.

On the routed database of run 27 the step found 23 outputs under 15 ps
(the worst, ``m_axis_tdata[424]``, at -3.39 ps on the flow's extraction)
and changed 25 cells: 18 ``BUFx4`` output buffers from RVT to LVT, five
``BUFx2`` from LVT to SLVT, one ``AO22x1`` and one ``OAI21xp5`` from LVT to
SLVT. The worst egress output then read +15.34 ps. Sign-off timing
(``--only parasitics,slack``) and flat timing on the result gave:

================================== ======================= =======================
figure                             run 27                  trial
================================== ======================= =======================
top setup, hold (sign-off)         +8.1, +3.6 ps           +8.1, +3.5 ps
worst egress output (sign-off, SS) +64.8 ps                +82.3 ps
top flat setup, SS                 +0.0 ps,                +7.7 ps, ``m_axis_tready``
                                   ``m_axis_tdata[424]``   into ``read_pointer[15]``
top flat hold, FF                  +0.8 ps                 +0.8 ps
================================== ======================= =======================

The step was adopted. Run again with the exact read-back of the session's
registers, it changed the same 25 cells; the detailed routes of the
changed nets came out slightly different, since the router's incremental
step reads the session's timing.

6 Bench seeds (27114a2)
=======================

``make sim-seeds`` runs every run of both benches at ten further seeds (2
to 11), each with the bench's random stimulus drawn afresh and the
registers' unknown start values drawn at random. All 200 runs passed, in
1,166 s beside other jobs (about 45 s of runs a seed). The target was seen
to fail (exit status 2) when the SRAM model was left out of the build.
The guarded cases of the cluster bench are thus reached at eleven seeds;
the guard checks themselves were seen to fail at one seed only (run 22).

7 Clean run
===========

Both levels were rebuilt from a clean clone of commit 16d54fa by ``make
signoff SIGNOFF_OPTIONS=--record``, beside a CI run of the same commit for
its first 15 minutes, which passed. It took 1 hour 54 minutes and ended with status 0: every one of the
project's own scripts passed::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 890 s
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

A first start from another clean clone of 16d54fa built the same layouts
(the same 25 cells changed by the egress output step, and the same
engine sign-off figures) but lost the top's sign-off run, which the
machine stopped for memory when the top's release run on those layouts
was started beside it. That release run was stopped too, and the clean
run was started again from a new clone.

The figures against run 27 are given in the following table.

============================== ===================== =========================
figure                         run 27 (624c7c0)      run 28 (16d54fa)
============================== ===================== =========================
engine setup, hold             +55.0, +9.9 ps        +55.0, +9.9 ps
engine margins 70 / 45 / 20    99.4 / 98.1 / 98.5%   99.4 / 98.1 / 98.5%
engine RC mean, within 8%      +2.85%, 98.9%         +2.85%, 98.9%
top setup, hold                +8.1, +3.6 ps         +8.1, +3.6 ps
worst egress output, sign-off  +64.8 ps              +82.1 ps
top margins 70 / 45 / 20       98.8 / 99.8 / 99.5%   98.8 / 99.8 / 99.5%
top RC mean, within 8%         +2.18%, 96.9%         +2.21%, 96.8%
top flat setup (SS)            +0.0 ps,              +7.7 ps, ``m_axis_tready``
                               ``m_axis_tdata[424]`` into ``read_pointer[15]``
top flat hold (FF)             +0.8 ps               +0.8 ps
SLVT engine, top               20.96%, 8.71%         20.96%, 8.71%
IR drop engine, top            0.26%, 0.59%          0.26%, 0.59%
power engine, top              112.1, 933.8 mW       112.1, 933.8 mW
============================== ===================== =========================

The engine is the same as in run 27, cell for cell. The top differs only
by the 25 cells of the egress output step and the routes of their 69
nets. DRC and LVS are clean at both levels, on the same windows of the
command's sample as before, the top's mutant draw caught 23 of 30 again,
and the resolved hand-off SDC files agree with the repository's within
0.01 ps at every port. The egress outputs no longer set the top's worst
setup in flat timing; the ready paths do, as at sign-off.

8 Weaknesses and what was not checked
=====================================

* The ready paths' window is unchanged: each picosecond of hold still
  costs 3.6 to 4.3 ps of setup, and flat timing reads their hold at
  +0.8 ps. The change's ready-path steps still read the ports against
  the register that the session chose before the parasitics were read, on
  which their target and floor were set in run 27.
* The sign-off command's timer reads the egress outputs about 65 ps better
  than the usual reading, so its figures for them are not what an
  integrator's timer will give. The egress output step closes them under
  the usual reading, on the flow's extraction.
* The flow's extraction holds 6.6% more capacitance than the sign-off
  extraction, and the cause was not found: setting the via resistances
  did not change it, and lumping coupling capacitors to ground would not
  change a net's total.
* The bench guards were made to fail at one seed only.
* The egress output step was tried on run 27's routed database and judged
  by the parasitics and slack checks and flat timing; the clean run ran
  every check on it.
