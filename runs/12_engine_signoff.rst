==================================
Run 12: Engine Sign-off at ef80e6b
==================================

1 Run
=====

The engine was built from a clean checkout of commit ef80e6b (``make -j2
route-engine route-cluster``, 4 threads), with the SLVT clock cells of run 11
and the supply pins written as one piece per strap below, and judged by a
whole run of the sign-off command with 6 cores (``signoff run
signoff/dcmp_engine.toml -j 6``, 55 minutes). The engine RTL is that of run
07. Macro paths and the macro power rest on the typical-only SRAM view, so
their figures are estimates.

2 Result
========

Every check passed except the mutant check, whose control draw caught 13 of
20 against a bar of 14.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved
                 equivalent, 1 set aside)
    SIGNOFF FAIL dcmp_engine (not signed off): 27 passed; failed: mutants

The figures of the run are compared with run 07 in the following table.

============================== ============== ==============
figure                         run 07         run 12
============================== ============== ==============
setup slack, func, SS          +49.4 ps       +60.0 ps
hold slack, func, FF           +4.1 ps        +5.4 ps
mean clock arrival, SS         not recorded   313.8 ps
port-register skew             12.3 ps        9.8 ps
utilization                    52.91%         52.77%
static IR drop                 0.21%          0.25%
power, workload (estimate)     not recorded   111.7 mW, of which 96.1 mW
                                              in the SRAMs
DRC violations                 0              0
============================== ============== ==============

3 Mutants
=========

The draw of this run is not the draw of commit 4263907, which read 14 of 20
in control logic with mutant 100 set aside and redrawn. Here the redrawn
mutant 110 survives: it holds the condition that fills the second parse line
from the ports, or from a line past the chunk's end, at 0, so that line is
taken from the staging read instead. No bench case covers it yet, and the
row stands on the pending list with the other control survivors (93, 98, 99,
104, 105, 106), whose groups are given in run 10.

4 Not checked
=============

The mutant survivors are argued, not proved. The top is judged on this
engine in run 13.
