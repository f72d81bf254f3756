===============================
Run 06: First Top Sign-off
===============================

1 Run
=====

The top was built from a clean checkout of commit 52c0fcc (``make
route-cluster``, 8 threads) on the engine of run 05, and judged by a whole
run of the sign-off command with 4 cores. The run was stopped by the kernel
after 18.5 minutes, when the machine ran out of memory with a second sign-off
run beside it, so the drop, DRC, LVS, routing, clock and constraint checks
gave no result. The flow's own figures after the final stage were +0.3 ps of
setup slack and +1.1 ps of hold slack with 0 router violations.

2 Result
========

The checks that ended are quoted below.

::

    FAIL  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_3_0
            fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input":
                 s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[16] and 23 more
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[67] (asynchronous) to u_engine_7.scan_in[7]
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 75 ports meet logic with no buffer or pad between: m_axis_tdata[32], ... and 70 more
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.004279 ns, m_axis_tready to u_egress_stage.read_pointer[11]$_DFFE_PP_/D
            fail hold/func/FF: -0.011378 ns, m_axis_tready to u_egress_stage.has_space$_DFFE_PP_/D

Lock, size, design, equivalence, placement, the RTL comparison, bench (13
runs), grid, coverage, macros, parasitics, corners, power and gate-level
simulation passed.

3 Causes and fixes
==================

The lockup latch is the one where the top's chain 3 passes from ``core_clk``
to ``csr_clk``, and the unread inputs are AXI4-Lite address bits 1:0 and data
bits that no register field holds. Both are listed with their reasons in the
top's sign-off configuration.

The 64 crossings come from the functional-mode false path on the scan inputs,
which makes the sign-off command count them as asynchronous. The false path
was replaced by a functional-mode budget of a tenth of the period on the scan
ports, so that they stay timed and need no exception.

The 75 unbuffered ports and the ``m_axis_tready`` paths belong to the flow.
The ready input has a minimum delay of 0 ps and reaches egress flops about
800 ps down the top's clock tree, so both setup and hold are within a few
picoseconds. The flow now buffers every port, and the hold repair on routed
wires keeps a larger margin, neither yet judged at the top by a sign-off run.

4 Not checked
=============

The drop, DRC, LVS, routing, antenna, clocks, sdc, constrained, exceptions,
levels, goals and record checks did not run.
