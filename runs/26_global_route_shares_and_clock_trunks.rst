===================================================
Run 26: Global-Route Shares, Clock Trunks, Tool Row
===================================================

1 Mutant check again
====================

The top's all-modules mutant draw is a ``tool:`` row, since the sign-off
command does not try to prove survivors equivalent at this size. It was run
again in the clone of the clean run 25 (commit cbd04f9) with ``signoff run
signoff/dcmp_cluster.toml --only design,bench,mutants -j 4`` and its own
output folder. The command (version 1.6d) took 679 s for the mutants and
gave the same result::

    OPEN  mutants      1 of 2 items passed, 679 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are again 0, 3, 4, 10, 13, 15 and 25 (all modules) and 94,
99, 100, 104 and 107 (control). The row stays open.

2 Track shares on the global routes alone
=========================================

2.1 Change
----------

In run 25 a level's own shares of taken tracks by layer were applied
wherever the flow read its constraints. They then also set the
capacitance of the clock layer before the clock tree was built, so the
engine of trial t3 came out of the tree with another tree and placement,
and its margin after the tree missed. The shares were fitted on the
global-route length of each net by layer, so they now serve the estimates
from the global routes alone: the set-up's ``set_wire_estimates`` applies
them for the kind ``global_routing``, and the measurement session applies
them only with global-route estimates (commit ce66acc). Placement, the
clock tree and the repairs before global routing keep the set-up's values.

With the shares off at both levels, as committed, both levels rebuilt from
synthesis (trial t7, then t9 with the option of section 3 added and off)
to the same DEF files as run 25 after the tree, after global routing, at
the end and after the top's scripted change.

2.2 Trial t5: the engine with its shares
----------------------------------------

Trial t5 built the engine with the shares fitted on the engine of run 24
(M2 0.83, M3 0.58, M4 0.66, M5 0.57 and M6 0.67) on its global routes
alone, then the top on that engine, at the flow's thread counts. It was
judged by ``--only parasitics,slack`` runs and the project's measurements.

The engine's placement and tree came out the same as run 25 (same DEF).
On the global routes the router read the worst setup slack at 10.1 ps
before repair, against 39.4 ps in run 25, and the repair left 49.0 ps
(42.1 ps in run 25). The figures are given in the following table.

============================ ==================== ====================
figure                       run 25               t5
============================ ==================== ====================
engine setup, hold           +36.7, +9.0 ps       +55.0, +9.9 ps
engine margins 70 / 45 / 20  99.7 / 97.8 / 88.3%  99.4 / 98.1 / 98.5%
engine RC mean, within 8%    -0.47%, 99.6%        +2.85%, 98.9%
top setup, hold              +5.8, +5.6 ps        +13.6, +2.2 ps
top margins 70 / 45 / 20     97.6 / 99.9 / 98.6%  73.6 / 95.3 / 98.1%
top RC mean, within 8%       +2.09%, 97.5%        +3.15%, 96.6%
top flat timing              met, both modes      met, both modes
============================ ==================== ====================

The engine met every stage margin and both RC targets, with more setup
slack. The top built on it met setup, hold and flat timing, but missed its
own stage margin after placement and its RC mean. Of the 264 misses after
placement, 232 are ``m_axis_tdata`` outputs, 19 ``m_axis_tkeep`` and 4
``m_axis_tuser``.

The cause lies in the top's hold repair. On the top of run 25 no delay cell
stands on an ``m_axis_tdata`` output path. On t5's top none had one after
the tree, 346 of the 512 had one after the hold repair on the global routes,
and 243 in the final layout (``HB1xp67`` or ``HB2xp67``). Routed globally from t5's database after
the tree, ``m_axis_tdata[81]`` read -2.5 ps of hold at the fast corner: its launch
register ``u_egress_stage.entry_payload[0][81]`` was clocked at 395.9 ps
and the port's reference register at 462.6 ps, with the 5% derates. At
sign-off the path read +38.6 ps with the delay cell, which gave 12.6 ps of
it. At the slow corner the median setup slack of those outputs fell from
58.5 ps to 40.2 ps, and 70 ps below their placement slack of about 110 ps.
The engine views of t5 and run 25 differ by up to 1.5 ps in their clock
tree paths; the top's tree, hold repair and estimates follow from them, and the
egress outputs' hold before routing lies within a few picoseconds of 0 in
both builds. The engine keeps the one share, since the top's targets
would be lost for it.

2.3 Trial t6: the top with its shares as well
---------------------------------------------

Trial t6 took t5's engine and built the top with its own shares fitted on
the top of run 24 (M2 0.71, M3 0.61, M4 0.52, M5 0.51, M6 0.61 and
M7 0.50) on its global routes. Setup read +12.6 ps and hold -0.7 ps, the
stage margins 61.8%, 92.0% and 98.4%, and the RC mean +3.22% with 93.8%
within 8%. Flat timing read hold at -1.6 ps at the fast corner, on the
ingress queue. Not adopted.

3 Trial t8: trunks for the engines and the registers
====================================================

The top's tree clocks the engines' pins at about 350 ps and its own
registers at about 670 ps at the slow corner, which meets the engines'
inner clock (their views put 283 to 339 ps behind the pin). The builder
puts that difference into chains of delay buffers in each register branch,
levels 10 to 15 of a tree up to 24 deep, which two branches do not share,
so the derate counts them on both sides of a port path.

The flow now has an option (``block_trunks``, off at both levels) that hangs
the engines and the top's registers on two buffers beside the clock pin,
builds a tree on each, and puts buffers at the root of the earlier trunk
until the registers' mean clock arrival meets the engines' inner clock
(the pin arrival plus the mean of the view's shortest and longest clock
tree path at 20 ps of transition) within ``trunk_tolerance``. Trial t8
built the top so, on the engine of run 25:

* The engines' trunk tree was 336.7 ps deep, the registers' own tree
  454.9 to 465.6 ps (10.8 ps of skew), and 11 buffers on the registers'
  trunk met the engines' inner clock at 669.2 against 668.2 ps.
* Setup read +3.6 ps and hold -1.9 ps (``s_axis_tdata[130]`` into the
  ingress queue, 14 endpoints at the fast corner).
* The stage margins read 98.3%, 100.0% and 51.8%, the last with 426
  ``m_axis_tdata`` outputs 20 to 30 ps below their global-route slack.
  The RC mean read +1.84% with 97.6% within 8%.
* Flat timing found two engines whose boundary registers lay beyond the
  30 ps skew bar (``u_engine_2`` +31.5 ps), and read hold at -1.9 ps at
  the fast corner, as sign-off did.

The registers' own tree is as deep as the chains were, so the shared part
of a port path grew little. The option stays off.

4 Clean run
===========

Both levels were rebuilt from a clean clone of commit c8361e3 by ``make
signoff SIGNOFF_OPTIONS=--record``, beside a CI run for its first 15
minutes. It took 2 hours 11 minutes and ended with status 2, from the
engine's stage-margin script::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 820 s
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  dcmp_engine: route: 88.3% landed within 20 ps, 95% needed

The final DEF files of both levels equal run 25's, ``runs/signoff.csv``
did not change, and the run's log differs from run 25's only in the order
of jobs that ran side by side and in their times. The top's mutant check ran in the
whole run and caught 23 of 30 again. CI on a clean clone of the same
commit passed in 14.6 minutes.

5 Not checked
=============

The trials were judged by the sign-off command's parasitics and slack
checks and the project's measurements alone; their DRC, LVS, power and IR
drop were not run. The cause given in section 2.2 rests on one output path
read at both stages and the count of delay cells on all of them; the other
outputs' hold before routing was not read one by one. The GDS files of the
clean run were not compared with run 25's byte for byte, since they differ
in their time stamps.
