================================
Run 09: Top Sign-off at 53ba73f
================================

1 Run
=====

The top was routed again from a clean checkout of commit 53ba73f (``make
route-cluster``, 8 threads, 10 minutes of CPU) with the new M8/M9 mesh, the
bump feed points of the grid stage and the port buffers, on the engine of
run 07. A whole run of the sign-off command with 3 cores was stopped by the
kernel for memory after 30 minutes, in its drop check, while the
measurement scripts of run 08 and a CI run were open beside it. A second
whole run with 2 cores was started alone and had not ended when this record
was written, so the drop, DRC, LVS, clock, constraint, power, mutant, level and
goal checks of the top have no result yet.

2 Result
========

The checks that ended in the first run are quoted below. The structure and
crossing misses of run 06 are gone.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.026532 ns (at least 0), m_axis_tready to
                 u_egress_stage.read_pointer[5]$_DFFE_PP_/D; 18 of 28735 endpoints miss, by 0.2589 ns in all
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  macros       7 of 7 items passed

Hold now meets at every corner, and every port has its buffer.

3 Cause of the setup miss
=========================

All 18 failing endpoints are the egress queue's read-pointer copies and its
two occupancy flags, which ``m_axis_tready`` reaches within the
specification's 274 ps window. The path holds a port buffer, four gates and
two delay cells that hold repair placed for the 0 ps minimum input delay.
The hold slack at the same endpoints is 0 to 5 ps, so the setup and hold
window is closed, and trading one margin for the other cannot fix it. The
port delay counts from the mean clock arrival at the registers, about 800 ps
down the top's tree at the slow corner, and the 5% OCV derate on that
latency takes several tens of picoseconds out of the window. The fix is a
shorter top clock tree.

4 Not checked
=============

Flat timing across both levels needs this run's report and did not run.
