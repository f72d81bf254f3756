================================
Run 05: First Engine Sign-off
================================

1 Run
=====

The engine was built from a clean checkout of commit 7fd2089 (``make
route-engine``, 8 threads) and judged by a whole run of the sign-off command
on its routed database and GDS, with 4 cores. The run took 40 minutes. The
flow's own figures after the final stage were +54.2 ps of setup slack and
+5.1 ps of hold slack, 0 router violations and 62 delay cells on the macro
inputs. Macro paths rest on the typical-only SRAM view, so their figures are
estimates.

2 Result
========

Of the checks, 24 passed, four failed and the mutant check stands open on the
pending list. The verdict lines are quoted below.

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 169 pins over; worst u_parse.u_tail.g_line[46].u_gate.u_icg/SE 0.4657 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: out_ready, scan_out[3], scan_out[4], scan_out[5]
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000717 ns (at least 0), u_window.u_line_assembly.g_slot[1].line_data[117]$_DFF_P_/QN
                 to u_window.u_line_assembly.g_slot[2].line_data[117]$_DFF_P_/SI; 1 of 38471 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1781 % (at most 0.8), 8.25 mV at clkbuf_leaf_51_core_clk (143.532, 81.81)
            fail drop/VSS: 1.3391 % (at most 0.8), 9.37 mV at clkbuf_leaf_173_core_clk (205.686, 169.02)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dcmp_engine
    SIGNOFF FAIL dcmp_engine (not signed off): 24 passed; failed: ir, slack, electrical, record; open: mutants

The figures of the run are given in the following table.

============================== ==================================
figure                         value
============================== ==================================
setup slack, func, SS          +71.8 ps
hold slack, func, FF           -0.7 ps (one endpoint of 38,471)
setup slack, shift, SS         +4,162 ps
clock latency, SS              359.7 ps
clock skew                     42.0 ps
port-register skew             15.7 ps
clock slew at TT               34.0 ps
utilization                    52.35%
placed cells                   84,876
DRC violations                 0
power (workload, TT)           111.85 mW, of which macros 96.13 mW
IR drop                        1.34% (VSS), 1.18% (VDD)
RTL line and branch coverage   99.8% and 98.9%
mutants                        26 of 30, 12 of 20 in control logic
============================== ==================================

3 Causes and fixes
==================

The slew misses are all on ``scan_en``. Functional mode holds it at 0 by case
analysis, so the repair after placement never buffered the net, and 169 scan
enable pins of the tail buffer's flops and clock gates see 0.47 ns. The fix is
a buffer tree on ``scan_en`` built under the shift-mode constraints. The four
unbuffered ports need input and output buffers at the port edge. The single
hold miss lies on a scan path between two line slots whose clocks come from
different gated branches, and needs a larger hold margin in the final repair.

The static drop exceeds the engine's 0.8% share because the supply is fed
over only 24 pin shapes on M6. The grid needs more M6 straps, spread over the
whole block, each of which becomes a pin that the top joins from M7.

4 Not checked
=============

No fault of the project's own is listed, so the faults check did not run. The record check
needs a first run with ``--record``, which follows once the misses above are
closed. Antenna rules do not exist for the kit.
