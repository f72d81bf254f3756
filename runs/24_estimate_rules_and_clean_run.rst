===============================================
Run 24: Wire Estimates from Rules and Clean Run
===============================================

1 Estimates from the extraction rules
=====================================

The engine's stage margin after global routing missed in run 23 (88.3%
against 95%). On the layouts of run 23, the engine's path delays were timed
again with the global-route estimate worked out from the kit's extraction
rules, the file that sign-off extraction reads, in place of the per-layer
values of the Rhinoceros-DCMP Cluster Specification, section 8.2. This was a
measurement of those layouts only. It read the 1,000 worst setup paths 2.59%
slow on the mean, against 0.47% fast with the per-layer values, with about
the same spread (a standard deviation of 1.98 against 2.02 points). The
most optimistic path came within 4.9% of its extraction, against 9.4%, and
99.3% of the worst endpoints landed within 20 ps of their global-route
slack, against 88.3%. At the top the rules read the paths 3.92% slow, and
93.5% of them came within 8%, so the top was left on the per-layer values.

The router drops the rules whenever a script sets wire values by layer
again, as the stages do for clock wires. The flow therefore names them
again after each such step: the stage setting ``estimate_from_rules`` and
the procedure ``set_wire_estimates`` of commit 4034170. Each trial below was built from
synthesis in a clone of its own, at a fixed thread count, and judged by a
sign-off run of the parasitics and slack checks and by the project's
measurements. Trial t1 is commit 4034170 with ``set estimate_from_rules 1``
in the engine's setup. Trial t2 is t1 with ``route_rules_scale`` at 0.98
in the technology set-up, so that the global routes read the rules with
every resistance and capacitance times 0.98. The engine results are given
in the following table.

========= ============================ ===================== ============ ==================
build     estimate                     margins 70 / 45 /     setup, hold  RC mean, mean abs,
                                       20 ps                              within 8%
========= ============================ ===================== ============ ==================
run 23    per-layer values             99.7 / 97.8 / 88.3%   +36.7, +9.0  -0.47%, not read,
                                                                          99.6%
t1        rules                        98.9 / 97.1 / 98.9%   +23.0, +4.5  +3.35%, 3.50%,
                                                                          99.3%
t1, 0.97  t1's layout timed again,     97.3 / 93.3 / 95.6%   not built    +2.17%, 2.65%, 100%
          rules times 0.97 throughout
t1, 0.94  t1's layout timed again,     95.7 / 89.4 / 90.8%   not built    +1.05%, 2.06%, 100%
          rules times 0.94 throughout
t2        rules, times 0.98 on the     93.8 / 89.2 / 94.6%   +16.6, +5.2  +2.16%, 2.74%, 100%
          global routes
========= ============================ ===================== ============ ==================

The rows marked "not built" timed t1's layout again with scaled copies of
the rules, both at the stages and at sign-off's comparison. There the
factor was chosen, and t2 measured it on a layout of its own.

In t1 every stage margin passes, but the mean path error of 3.35% misses
the bound of 3%. The estimate is then pessimistic for setup and optimistic
for hold: the repairs before detailed routing see longer data paths than
sign-off does, so they leave less hold in hand, and hold at sign-off fell
from 9.0 ps to 4.5 ps. In t2 the global-route estimate comes within 2.16%,
but the repair on global routes then leaves less setup slack at sign-off
(+16.6 ps), so that fewer endpoints of every stage land within their
margins, and the place and tree stages miss as well. The margins of
section 6.6 of the specification and the bound on the mean error pull in
opposite directions here. With the spread of about 2 points that detailed
routing leaves in the engine, a 20 ps margin after global routing needs
an estimate about 3% slow, which is the bound on the mean. Only a smaller
spread would meet both. The spread comes from detours in the engine, where
the global routes ask more than detailed routing can fill on about a fifth
of the area.

2 The top on the trial engines
==============================

The top was built on each trial engine's views, with its own settings
unchanged (per-layer values, the scripted change of commit 5104692). The
top's results are given in the following table.

======= =================== ============================== ===============================
engine  setup, SS           hold, FF                       router's hold after the change
======= =================== ============================== ===============================
run 23  +5.8 ps             +5.6 ps                        not recorded
t1      +5.9 ps             -11.9 ps, 6 endpoints:         -16.9 ps
                            ``m_axis_tready`` to the
                            egress read pointer
t2      +14.0 ps            -2.0 ps, 31 endpoints: the     +6.2 ps
                            ingress data ports to the
                            ingress entries
======= =================== ============================== ===============================

Neither top trial met hold at sign-off, although the top's RTL, constraints
and settings had not changed. Each engine build gives the top other timing
views and another abstract, and thus another tree and placement. The top's
two narrow windows then move by more than their margins.

- In t1 the egress ready paths had a window of about 0.6 ps in the
  router's timing (setup +17.9 ps, hold -17.3 ps), and of about -6 ps at
  sign-off. There the port's reference register was clocked at 409.8 ps
  (early) and 708.2 ps (late) at the fast and slow corners, and the read
  pointer at 472.7 ps (late) and 625.7 ps (early). The derates thus cost
  about 111 ps of the window, and the read pointer, clocked 15.9 ps ahead
  of the reference at the slow corner and 18.8 ps behind it at the fast
  corner before the derates, another 35 ps.
  No change of the data path widens a window whose two ends lie at two
  corners. A cell delay costs 1.6 to 2 times as much setup at the slow
  corner as it gains hold at the fast corner, and a wire delay costs 1.1
  times as much. The scripted change took the worst endpoint from -22.2 ps
  to -16.9 ps.
- In t2 the ready paths met (setup +14.0 ps), but 31 ingress endpoints read
  hold 2.0 ps short at sign-off. The router had left them at +5.5 ps after
  its repair on extracted wires, which stopped short of its 8 ps target.

3 Mutant draw, tried again
==========================

The sign-off command now at version 1.6d was run again on the top's
mutant check alone (424 s). It gave the same 23 of 30, and the same note
that survivors were not tried for differences that no output uses, since
the design is too large. The row stays pending with its ``tool:`` reason.

4 Clean run
===========

Neither trial setting was kept. Both levels keep the
per-layer values, and commit 4034170 holds the option and the technology
set-up's copy of the rules at a factor of 1, which no level reads. Both
levels were rebuilt from a clean clone of commit 4034170 by ``make signoff
SIGNOFF_OPTIONS=--record``.

It started at 22:07 and ended at 00:40 UTC, 2 hours 33 minutes. For its
first 43 minutes it shared the machine with the top trial t2's build and
timing run and with a CI run, which run 23 did not. The engine's
figures, and every figure that ``--record`` writes into ``runs/signoff.csv``,
came out the same as in run 23, so the file did not change. The layout
pictures drawn from the run's layouts agree with those of run 23 pixel for
pixel. The whole runs said::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      0 of 1 items passed, 60 s
            error run: Yosys cannot read the RTL: 1/1: $u_cluster_counters.error$59000; see build/signoff/dcmp_cluster/mutants/read_slang.log
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's mutant check did not run in the whole run. The reader that the
sign-off command starts to read the RTL ended with
``malloc(): unaligned tcache chunk detected`` after flattening the design,
so that no mutant was drawn, and the verdict is OPEN only because the check
is on the pending list. The same read script, run three more times on the
same clone, ended once with a segmentation fault and twice normally. The
check, run alone on the same clone (``--only mutants``, 413 s), gave the
figures of run 23::

    OPEN  mutants      1 of 2 items passed, 413 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The main figures are given in the following table.

=============================== =====================
figure                          run 24 (4034170)
=============================== =====================
engine setup, hold              +36.7 ps, +9.0 ps
top setup, hold                 +5.8 ps, +5.6 ps
flat top setup, hold            +5.6 ps, +3.5 ps
flat engine setup, hold         +36.3 ps, +9.0 ps
engine RC mean, within 8%       -0.47%, 99.6%
top RC mean, within 8%          +2.09%, 97.5%
engine margins 70 / 45 / 20 ps  99.7 / 97.8 / 88.3%
top margins 70 / 45 / 20 ps     97.6 / 99.9 / 98.6%
engine cell area                12,751 um2
SLVT share, engine and top      20.71%, 9.88%
IR drop, engine and top (VDD)   0.222%, 0.581%
power, engine and top, TT       112.0 mW, 933.8 mW
port-register skew (sign-off)   engine 12.2 ps, top 9.7 ps
egress per parse offset         4.171 B a cycle
=============================== =====================

The scan shift through all 68 chains, the four-state reset checks, the Vt
mix, port-register skew, the top's stage margins, RC correlation at both
levels and flat timing in both modes at SS and FF passed. The stage-margin
script failed on the engine after global routing, so the make target ended
with status 2, as in run 23.

The engine's release run (``signoff run signoff/dcmp_engine.toml --release``)
on the same layout, in the same clone, took 17 minutes alone on the machine
and said::

    SIGNOFF PASS dcmp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

5 Not checked
=============

The trials were judged on the parasitics and slack checks and the project's
stage-margin and RC measurements alone. Their DRC, LVS, power and flat
timing were not run. The top trials' RC correlation and stage margins were
not measured. The top's release run (``--release``) was not repeated.
