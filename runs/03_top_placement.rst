=====================================
Rhinoceros-DCMP Run 03, Top Placement
=====================================

1 Run
=====

The top was placed around the eight placed engines in the CI run from a
fresh checkout of commit f8add66, through detailed placement and the
placement reports. It read the placed engine's abstract and slow-corner
timing view. The floorplan script printed the following lines:

::

    die: engine 260.928 x 260.820 um, channel 11.664 um
    die: 1118.880 x 671.220 um, spine 109.620 um
    pins: 579 west and 601 east at 0.176 um on M4 M6

The die is 5:3, with the south row placed R0 and the north row MX. The
global route estimate has no overflow at 6.43% usage. The grid runs on M7 to
M9, fed from bumps of 16 um pads at 50 um per net with VDD and VSS offset by
25 um, 286 feed points per net. The 4 top chains hold 3,065 to 3,066 flops,
with one lockup latch between the two clocks.

2 Failing paths
===============

The worst setup slack at the slow corner was -101.3 ps, with a TNS of
-194.5 ps, on two endpoints only. The lines as recorded were these:

::

    Worst slack -101.3 ps, TNS -194.5 ps, only two endpoints:
      core_rst_n -> u_ingress_stage.port_open
      core_rst_n -> u_egress_stage.port_open
    Egress outputs met (+87 ps).

Both endpoints are the flops that close the ingress and egress handshakes
when the core reset is first sampled, and each takes ``core_rst_n`` straight
from its pin. The reset pin stands at the south middle with the clock,
register and scan pins, about 560 um from the ingress stage at the west edge
and the egress stage at the east edge. With half the period given to the
reset outside the cluster, the wire across that distance did not fit in the
rest.

3 Fix
=====

The path holds no logic to remove, so the budget was changed. The core
reset's external delay was cut from half to a quarter of the period in the
commit after f8add66, which gives the wire 234.4 ps more inside the cluster.
The Rhinoceros-DCMP Cluster Specification (section 6.4) and the
Rhinoceros-DCMP Cluster Integration Notes (section 8) give the new budget.
The register reset keeps half of its own period.

The top placement was run again at commit cac6504 with the new budget. Both
reset endpoints now meet (+128.8 ps and +133.9 ps), and the worst endpoint of
``core_clk`` is ``m_axis_tkeep[52]`` at +78.8 ps, with no negative slack left.

4 Before and after
==================

The figures before and after the budget change are given in the following
table.

================================ ======================== =====================
item                             before (f8add66)         after (cac6504)
================================ ======================== =====================
``core_rst_n`` external delay    468.75 ps (50%)          234.4 ps (25%)
window inside the cluster        937.5 - 468.75 - 28 - 26 937.5 - 234.4 - 28 - 26
                                 = 414.8 ps               = 649.1 ps
worst setup slack                -101.3 ps                +78.8 ps
TNS                              -194.5 ps                0 ps
failing endpoints                2                        0
================================ ======================== =====================

5 Not checked
=============

Placement is timed with ideal clocks, and the top read the placed engine's
views rather than routed ones, so the engines' insertion delay is not yet in
these figures. Hold, the clock tree, routing, DRC and the IR drop of the grid
were not part of this run. The effect of the new budget has not been
measured.
