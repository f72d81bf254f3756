=====================================
Run 19: Top Whole Sign-off at 9f91196
=====================================

1 Run
=====

The sign-off command ran every check of the top on the ECO layout
(``signoff run signoff/dcmp_cluster.toml -j 10``, clean clone at 9f91196,
with the engine's views and whole run of run 12). It ended after 3 hours
and 7 minutes, of which DRC took 187 minutes on 1,524 of the die's 7,616
windows. The layout, RTL and configuration are those of every later commit
of this session, which change only records, measurement scripts and the
make rules of the hand-off views. The lock check read N/A in the clone, which
has no locked limits beside it. Run from the project's own folder, ``--only
lock`` passed at both levels.

2 Result
========

The report ends with the following lines::

    PASS  drc          3 of 3 items passed, 11233 s
            note: the deck ran on 1524 of the die's 7616 windows; --seed draws others
            note: 1474279 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcmp_cluster: run once with --record, and commit it
    SIGNOFF FAIL dcmp_cluster (not signed off): 26 passed; failed: record; open: mutants, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Twenty-six checks pass. The main figures are given in the following table.

================================== =========================================================
figure                             value
================================== =========================================================
setup slack, SS                    +5.1 ps, ``m_axis_tready`` to ``u_egress_stage.read_pointer[9]``
hold slack, FF                     +7.4 ps (+19.8 ps at SS)
port skew, SS                      4.8 ps against 46.9 ps
clock slew, TT                     30.9 ps against 60 ps
static IR drop                     VDD 0.544%, VSS 0.498% against 1.7% (estimate)
power, TT, workload                934.9 mW, of which 894.8 mW in the engines (estimate)
DRC                                0 violations in 258 rules
LVS                                every pin and port on its net
placed cells                       64,360 (41,348 synthesized)
wire length                        2.089 m
================================== =========================================================

3 Misses
========

The mutant check reads 22 of 30 against 26, and the level check finds the
engine's run 12 at FAIL because of its control mutant bar. Both stand on
the pending list. The record check failed because the top had no row in
``runs/signoff.csv``. A run with ``--only`` over the checks that give the
main figures, with ``--record``, wrote that row (section 4).

4 Recorded figures
==================

``signoff run signoff/dcmp_cluster.toml --only
size,placement,bench,exceptions,slack,power,routing --record -j 12`` on the
same clone and layout passed all seven checks in 57 minutes and wrote 12
figures for the top to ``runs/signoff.csv``. They equal those of the whole
run (setup 0.005092 ns, hold 0.007368 ns, 934.9 mW, 41,348 synthesized
cells, 2.0888 m of wire). The record check of the next whole run compares
against them.

5 Not checked
=============

No whole run has been made since the rows were recorded, so the record
check has not yet passed in a whole run. DRC ran on the sign-off command's
sample of windows, not on the whole die.
