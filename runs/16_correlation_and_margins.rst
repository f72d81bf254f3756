====================================================
Run 16: RC Correlation and Stage Margins, SLVT Trees
====================================================

1 Run
=====

The project's own scripts were run again on the layouts with SLVT clock
trees, the engine of run 12 (ef80e6b) and the top after its ECO (f8dd137),
against the sign-off extraction of the same layouts (``make measure-rc``,
``make measure-margins``). The engine's extraction came from a sign-off run
with ``--only parasitics``, the top's from one with ``--only slack``. The top
was first measured on its routed database before the ECO against the ECO
layout's extraction. Since commit c93991a both sides read the ECO layout,
and the top's figures below are from that second session.

2 Result
========

The figures are given in the following table, with those of run 08 for
comparison.

==================================== ============== ============== ============== ==============
figure                               engine run 08  engine run 16  top run 08     top run 16
==================================== ============== ============== ============== ==============
RC correlation, mean error           6.35%          5.32%          3.27%          6.16%
RC correlation, paths within 8%      74.5%          91.7%          92.0%          73.9%
RC correlation, worst path           20.50%         21.60%         20.39%         27.15%
margin after placement (70 ps)       98.9%          99.6%          82.6%          99.3%
margin after the clock tree (45 ps)  98.0%          99.2%          100.0%         100.0%
margin after global route (20 ps)    99.8%          100.0%         49.8%          98.6%
==================================== ============== ============== ============== ==============

The stage margins now pass at both levels. With the top's clock latency down
from 815 to 643 ps, the OCV derate that sign-off adds to the port paths
shrank, and the worst endpoints after global route land within 20 ps of
their stage slack (98.6% against 95%). The top's script printed::

    Stage margins of dcmp_cluster against .../dcmp_cluster/signoff.endpoints
      stage   margin     worst endpoints  landed  lost   share   deepest
      place      70      18.8       1000     993     0   99.3%     34.8
      cts        45     -61.2       1000    1000     0  100.0%      0.0
      route      20      -0.6       1000     986     0   98.6%     14.5
    PASS  dcmp_cluster: every stage has 95% of its 1000 worst endpoints within its margin at sign-off

The RC correlation still fails at both levels, and the global-route
estimates stay pessimistic on nearly every path (mean absolute error 5.36%
in the engine, 6.35% at the top, close to the signed means). At the top the
error grew, since its clock now routes on M6 and M7, whose estimation RC is
the platform's, and the worst paths are the port and spine paths with the
longest wires.

3 Not checked
=============

The estimation RC per layer has not been derived from this design's
extraction. Doing so changes every stage of both flows, so it needs new
layouts and new sign-off runs, and it was not started in this run.
