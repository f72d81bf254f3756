===============================
Run 13: Top Sign-off at ef80e6b
===============================

1 Run
=====

The top was built with the engine of run 12 from the same clean checkout of
commit ef80e6b, which also holds the egress queue change of bdd1de5 (the
pointer and occupancy flops take their next state from ``m_axis_tready``
alone) and the engine's supply pins written as one piece per strap below
(4386f66). A whole run of the sign-off command with 4 cores (``signoff run
signoff/dcmp_cluster.toml -j 4``) was stopped after 55 minutes, once every
timing, clock, constraint, power and grid check had ended, so that the
layout could take the ECO of section 3. Its drop, DRC, LVS, mutant, level and
goal checks have no result.

2 Result before the ECO
=======================

The checks that ended are quoted below.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.003859 ns (at least 0), m_axis_tready to
                 u_egress_stage.has_space$_DFF_P_/D; 1 of 28735 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The setup miss on the ready input fell from 26.5 ps on 18 endpoints (run
09) to 3.9 ps on one, and hold met at every corner.

3 ECO
=====

The miss was closed on the routed database by the top's ECO stage (``make
eco-cluster``, commit 155c17c with f8dd137). Each cell on a path within 10 ps
of setup at the slow corner takes the next faster flavour of the same
footprint, and a swap is kept only where the endpoint gains and the worst
hold slack stays at the routed hold margin of 8 ps. On the router's
extraction the endpoint had 18.7 ps of hold at the fast corner to give.

::

    eco: 8 endpoints under 10.0 ps at the slow corner
    eco: hold33342 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    eco: hold33379 HB1xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_L
    eco: u_egress_stage.entry_payload\[1\]\[336\]$_DFFE_PP_ SDFHx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_L
    eco: output24751 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L
    eco: 4 cells take a faster flavour
    eco: worst setup 2.49 ps, worst hold 8.14 ps
    eco: 10 nets touched, 10 lost their wires
    router violations: 0

The worst setup left on the router's extraction is on ``m_axis_tdata``
outputs, whose cells are already SLVT; sign-off read them as met before the
ECO.

4 Result after the ECO
======================

A whole run of the sign-off command with 4 cores on the ECO layout (commit
f8dd137, the configuration of 155c17c) was stopped after 87 minutes, in its
DRC check, which had read 74 of its windows. Its drop, DRC, level, goal and
record checks have no verdict. The checks that ended are quoted below.

::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dcmp_cluster:slack: remove the row
    PASS  grid         7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  lvs          7 of 7 items passed

Every timing check met, and the slack check failed only on the row that the
ECO made stale, which was then removed. The slack of each mode and corner,
read from the run's timing reports, is given in the following table.

====== ============ ============ ============
mode   corner       setup        hold
====== ============ ============ ============
func   SS           +5.1 ps      +19.8 ps
func   TT           +81.9 ps     +12.8 ps
func   FF           +121.6 ps    +7.4 ps
shift  SS           +4,233.8 ps  +19.8 ps
shift  TT           +4,449.8 ps  +12.8 ps
shift  FF           +4,547.5 ps  +7.4 ps
====== ============ ============ ============

The drop analysis had written its report for both nets before the run was
stopped, though the check had not printed its verdict. It reads 0.54% on VDD
(3.81 mV) and 0.50% on VSS (3.49 mV) against the top's share of 1.7%, where
the trial run with whole engine supply pins read 2.84%. The total power of
the workload in that analysis is 0.935 W, an estimate, since the SRAM power
rests on their typical-only view.

5 Mutant check
==============

Once the configuration named the ECO folder (commit 155c17c), the sign-off
command's mutant check stopped while reading the top's RTL, before any
mutant ran, in CI and in the whole run alike:

::

    OPEN  mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL: 1/1: $u_cluster_counters.error$59000

Its reader log ends in its clean-up pass with ``dict<> assert failed``. The
same RTL and bench with the earlier configuration read and ran the draw (22
of 30 at f6c86d1). The row stays on the pending list as a fault of the
command, with the last figure.

6 Not checked
=============

No whole sign-off run of the ECO layout has ended. Its DRC check, the drop
check's verdict, and the level check have not run to the end. The hand-off views of the top (LEF, Liberty, netlist) are still
written from the database before the ECO.
