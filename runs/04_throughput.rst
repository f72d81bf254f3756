==================================
Rhinoceros-DCMP Run 04, Throughput
==================================

1 Run
=====

The cluster bench's run ``test=workload`` sends the workload case three
times (``+cases=workload +repeat=3``) with ``m_axis_tready`` always high, and
prints ``FIGURE egress_bytes_per_cycle_per_offset``, the egress bytes per
cycle divided by ``PARSE_WIDTH``. The target is at least 3.5. The run was
made at width 16 on RTL whose commit was not recorded, and at width 8 in the
sign-off command's bench check in the CI run of commit f8add66.

2 Result
========

At width 16 the figure was 2.086, or 33.4 bytes a cycle, which misses the
target. At width 8 it is 4.171, which meets it. The egress is about 33.4
bytes a cycle at both widths, so the wider engine gives no more output.

The cause lies in the engine. Each slice from issue to the window carries at
most one copy piece, so an engine issues about one copy a cycle at any
width. The engine alone on the
workload, with a window that is always ready, gave 6.6 bytes a cycle at
width 16 (0.41 per offset) and 5.5 at width 8 (0.69 per offset). The target
needs 3.5 / 8 = 0.44 per offset from each engine, which width 16 cannot
reach.

The fix was to set ``PARSE_WIDTH`` to 8, which also brings the engine
nearest its planned size (Run 01). The sign-off command reported the
following lines for the cluster bench at width 8:

::

    PASS  bench        12 of 12 items passed, 49 s
    figures: bench_egress_bytes_per_cycle_per_offset=4.171

The run ``test=back_to_back`` measured an ingress rate of 47.4 bytes a cycle
while staging.

3 Before and after
==================

The figures at the two widths are given in the following table.

===================================== =============== ===============
item                                  width 16        width 8
===================================== =============== ===============
egress per cycle per offset           2.086           4.171
egress bytes a cycle                  33.4            33.4
engine alone, bytes a cycle           6.6             5.5
engine alone, per offset              0.41            0.69
target per offset, cluster            3.5             3.5
===================================== =============== ===============

4 Not checked
=============

The figure comes from RTL simulation only. It has not been measured on a
netlist, and the activity of the run has not yet been used for power. The
commit of the width-16 run was not recorded. The engine-alone figures come
from a bench with an ideal window, not from the engine bench. The ingress
rate of ``test=back_to_back`` is printed but not checked against a bar.
