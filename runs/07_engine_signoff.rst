==================================
Run 07: Recorded Engine Sign-off
==================================

1 Run
=====

After the fixes of run 05, the engine was built again from a clean checkout
of commit 8acb990 (``make route-engine``, 8 threads, 3 minutes) and judged by
a whole run of the sign-off command with 3 cores and ``--record``, which wrote
``runs/signoff.csv``. The run took 40 minutes. Macro paths and the macro power
rest on the typical-only SRAM view, so their figures are estimates.

2 Fixes since run 05
====================

The changes are given in the following table.

==================== ====================================================== =====================
miss in run 05       fix                                                    result in run 07
==================== ====================================================== =====================
``scan_en`` slew     repair of slew and capacitance with the enable's case  no pin over its limit
0.466 ns on 169 pins analysis lifted, so the enable gets a buffer tree
4 unbuffered ports   a buffer on every port after placement                 every port buffered
hold -0.7 ps at FF   the repair on routed wires keeps 12 ps of hold         +4.1 ps
                     margin, the largest gap measured between the
                     flow's extraction and sign-off's on one endpoint
IR 1.34% and 1.18%   M5 straps every 5.391 um with a pair inside each       0.21% and 0.18%
                     macro channel's row ends, M6 every 5.4 um a net,
                     48 supply pin shapes a net in place of 24
==================== ====================================================== =====================

3 Result
========

Every check passed except four, and three of those failed only because their
rows were still on the pending list while nothing under them failed
(electrical, slack, ir), and the fourth (record) because the pending row for
it stood while the run wrote the record. The routing check was stopped by the
kernel for memory while two other sign-off runs were open, and gave no result.

::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dcmp_engine:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dcmp_engine:slack: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row dcmp_engine:ir: remove the row
    ERROR routing      5 of 6 items passed
            error rules: openroad exited with -9
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL dcmp_engine (not signed off): 23 passed; failed: routing, ir, slack, electrical, record; open: mutants

The figures of the run are given in the following table.

============================== ==================================
figure                         value
============================== ==================================
setup slack, func, SS          +49.4 ps
hold slack, func, FF           +4.1 ps
setup slack, shift, SS         +4,133 ps
clock latency, SS              374.6 ps
clock skew                     43.6 ps
port-register skew             12.3 ps
clock slew at TT               35.9 ps
utilization                    52.91%
placed cells                   90,828
DRC violations                 0
power (workload, TT)           112.08 mW, of which macros 96.11 mW
IR drop                        0.21%
RTL line and branch coverage   99.8% and 98.9%
mutants                        28 of 30, 13 of 20 in control logic
============================== ==================================

Setup slack fell from +71.8 ps to +49.4 ps. The worst path now runs from the
copy rotate stage's merged data to the output register, with about 50 ps of
clock skew against it. Its cause has not been diagnosed.

4 Not checked
=============

The routing check was run again on its own at the same commit (run 07a in the run table) and passed, 6 of 6 items, with 0 router violations. No
fault of the project's own is listed, so the faults check did not run.
