======================================================
Run 25: Track Shares, Hand-off SDC Check and Clean Run
======================================================

1 Resolved hand-off SDC
=======================

The resolved SDC files of the hand-off had been written but not compared
with the repository's SDC since release 1.0. ``make measure-handoff-sdc``
(commit 3ffc80a) times the final database and SPEF of each level twice in
each mode and sign-off corner, once with the repository's SDC and once with
the resolved file of that mode and corner. It compares the setup and hold
slack of every port and the worst setup and hold slack of the level. On the
layouts of run 24 the eight comparisons gave the following figures.

=========== ===== ====== ===== ============= ============= ===============
level       mode  corner ports worst setup   worst hold    checks outside
                               at ports (ps) at ports (ps) 0.01 ps
=========== ===== ====== ===== ============= ============= ===============
engine      func  slow   1,135 58.084        55.301        0
engine      func  fast   1,135 202.997       16.713        0
engine      shift slow   1,135 4,136.208     55.301        0
engine      shift fast   1,135 4,281.121     16.713        0
top         func  slow   1,417 11.538        23.821        0
top         func  fast   1,417 128.395       3.286         0
top         shift slow   1,417 4,283.772     23.821        0
top         shift fast   1,417 4,534.730     3.286         0
=========== ===== ====== ===== ============= ============= ===============

These sessions read the hand-off SPEF and apply no OCV derate, so their
slacks are not the sign-off figures. Two bad inputs were tried. With one
input delay of the engine's slow ``func`` file made 10 ps later, the check
failed on that port alone::

    in_abort setup: committed 92.895, resolved 82.895
    FAIL engine func slow, one delay 10 ps late: 1 port checks differ by more than 0.01 ps

The engine's slow ``func`` file timed at the fast corner differed on 2,269
port checks, by up to 2.7 ps, since the register nearest the mean clock
arrival is another one there.

2 Engine bench: a full chunk of the worst pair
==============================================

The design review record listed that no run sent a full 64 KiB chunk made
of the reference encoder's worst element pair alone, whose about 1,012
bytes of excess input lie past the staging bound of 946 bytes. Commit
068b486 adds the cases ``r2_pair_staging_on`` and ``r2_pair_staging_off``
to the engine's staging run: 1,008 pairs of a 61-byte literal in a 2-byte
tag and a 4-byte copy in a 3-byte tag, a 16-byte literal, then a good
chunk. The model gives the staging-overrun status for the first chunk with
staging on and exact data with staging off, and the engine matched it in
both. The staging run takes 1.7 s (1.3 s before). With the staging-off
expected output put in place of the staging-on one, the run failed on the
first beat.

``signoff run signoff/dcmp_engine.toml --only design,bench,coverage,mutants``
on the new bench passed, with the same figures as run 24: bench 11 of 11,
mutants 28 of 30 (all modules) and 15 of 20 (control), with the same
survivors.

3 Engine wire estimate by layer
===============================

3.1 Cause
---------

On the layout of run 24 the engine's route-stage misses (117 of the 1,000
worst endpoints) lay on the aligner's line registers (60), the output
register (33) and the decoder's step register (14). The worst aligner
miss, ``u_parse.u_aligner.line0_q[90]``, was timed on the same path at both
stages. Its launch and capture clocks both arrived 14 to 18 ps earlier at
sign-off, which left it 4 ps better, but its data path took 734.6 ps
against 697.1 ps. The long nets of the path, driven by buffers and
inverters from 11 to 22 fF, read 9% to 34% more capacitance than the
estimate, and the short ones within 3%.

``make measure-shares-dcmp_engine`` (commit 066bad3) writes the
global-route length of every net on each layer and fits each layer's
capacitance to the sign-off extraction, over the 40,555 nets longer than
5 um. The medians of extracted over estimated capacitance are given in the
following table.

============== ====== ============= ==================
length (um)    nets   one share     fitted by layer
============== ====== ============= ==================
5 to 20        15,547 1.008         0.916
20 to 50       10,453 1.049         0.957
50 to 100      9,405  1.080         1.004
100 to 200     4,845  1.069         1.004
over 200       305    1.057         1.004
============== ====== ============= ==================

The fit gives shares of 0.83, 0.58, 0.66, 0.57 and 0.67 on M2 to M6. The
same fit on the top gives 0.50 to 0.71 and medians of 0.97 to 1.07 up to
200 um. Timed again on the engine layout of run 24 with the fitted values,
the route-stage margin read 97.9% and the RC mean +1.82%. That layout is the
one that the values were fitted on. The top's RC correlation with the
engine's values read +4.51% and 87.5%, so the shares can only be a level's
own.

3.2 Trial t3
------------

Trial t3 built the engine and then the top from synthesis in a clone of
their own, at the flow's thread counts, with the engine's fitted shares. It
was judged by ``--only parasitics,slack`` runs and the project's
measurements. The results are given in the following table.

============================ ==================== ====================
figure                       run 24               t3
============================ ==================== ====================
engine setup, hold           +36.7, +9.0 ps       +44.8, +8.2 ps
engine margins 70 / 45 / 20  99.7 / 97.8 / 88.3%  99.0 / 94.6 / 95.2%
engine RC mean, within 8%    -0.47%, 99.6%        +2.12%, 99.5%
top setup, hold              +5.8, +5.6 ps        +16.1, -1.3 ps
top margins 70 / 45 / 20     97.6 / 99.9 / 98.6%  77.3 / 89.1 / 94.6%
top RC mean, within 8%       +2.09%, 97.5%        +1.86%, 96.1%
top flat hold, FF            +3.5 ps              -5.1 ps
============================ ==================== ====================

The aligner and step misses after global routing went, but the output
register kept 44, and after the tree it had 45. On ``out_data[6]`` the path
runs 114 um down the channel at x = 136 um to the bottom bank's read data
and 105 um up again to the register at the north edge, on two nets of one
load each. At sign-off the gate behind the first took 93.8 ps against
61.0 ps after global routing, the last net 40.4 ps against 25.5 ps, and the
setup time 58.5 ps against 50.5 ps, for 50 ps in all. That is the jogging
in the channel of run 23, which no capacitance per layer foresees.

The top on t3's engine missed hold on ``m_axis_tready`` to
``u_egress_stage.read_pointer[3]`` (-1.3 ps, three endpoints), with setup at
+16.1 ps. The scripted change stops lengthening where the router reads
less than 18 ps of setup, a floor taken from run 23, where the router read
those paths 11 ps better than sign-off. Here the router read setup worse
than sign-off, so the change stopped early. This is the narrow ready window
of the design review record. The top's stage margins also fell on t3.
Neither level sets shares. Without them, the engine of commit 066bad3
rebuilt to the same DEF as run 24 at every stage.

4 Top release verdict
=====================

The top's release run had not been repeated since run 22. It was run on the
layouts of run 24, in that run's clone (commit 4034170), with
``signoff run signoff/dcmp_cluster.toml --release -j 8``, beside the trial
builds and measurements of this run. It took 1 hour 55 minutes and said::

    PASS  drc          3 of 3 items passed, 6911 s
    FAIL  mutants      1 of 2 items passed, 1122 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.005819 hold_slack_ns=0.005579 timed_endpoints=58890 ...
    SIGNOFF FAIL dcmp_cluster (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Every check but the all-modules mutant draw passed, gate-level runs (24 of
24) and the level check included. The mutant check ran this time and
caught 23 of 30, with the same survivors. Under the release bars the open
``tool:`` row fails, as in run 22.

5 Clean run
===========

Both levels were rebuilt from a clean clone of commit cbd04f9 by ``make
signoff SIGNOFF_OPTIONS=--record``, after the top's release run had ended
and beside a CI run for its first minutes. It took 2 hours 15 minutes and
ended with status 2, from the engine's stage-margin script::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 950 s
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  dcmp_engine: route: 88.3% landed within 20 ps, 95% needed

The top's mutant check ran in the whole run this time and caught 23 of 30.
Every recorded figure equals run 24's, and ``runs/signoff.csv`` did not
change. The pictures drawn from the clone equal the committed ones byte for
byte. The own scripts gave the figures of run 24 (scan shift of all 68
chains, four-state checks, Vt mix 20.71% and 9.88%, port skew, RC
correlation -0.47% and +2.09%, stage margins, flat timing in both modes at
SS and FF), and the new resolved SDC comparison passed all eight files, as
in section 1.

6 Not checked
=============

Trial t3 was judged by the parasitics and slack checks and the project's
measurements alone. Its DRC, LVS, power and IR drop were not run, nor was
the scripted change at the top tried with another setup floor. The shares
were fitted on one engine layout and measured on t3's, and the top's fit
was not built. The screening figures of section 3.1 were measured on the
layout that the shares were fitted on. The release run of section 4 read
the layouts of run 24, which equal those of the clean run, but it was not
repeated on the clone of section 5.
