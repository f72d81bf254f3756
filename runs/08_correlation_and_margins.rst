=========================================
Run 08: RC Correlation and Stage Margins
=========================================

1 Run
=====

The project's own scripts were run on the clean checkout of run 07, the
engine at commit 8acb990 and the top at commit 53ba73f, against the
parasitics that the sign-off command extracted (``make measure-rc-LEVEL``,
``make measure-stage-LEVEL-STAGE`` for placement, clock tree and global route,
then ``make measure-margins-LEVEL``). The top's extraction comes from a whole
sign-off run that the kernel stopped for memory in its drop check, after its
parasitics were written.

2 Result
========

The figures are given in the following table.

==================================== ============================ ============================
figure                               engine                       top
==================================== ============================ ============================
RC correlation, mean error           6.35% (target within 3%)     3.27%
RC correlation, paths within 8%      74.5% (target 95%)           92.0%
RC correlation, worst path           20.50%                       20.39%
margin after placement (70 ps)       98.9% landed                 82.6% landed
margin after the clock tree (45 ps)  98.0% landed                 100.0% landed
margin after global route (20 ps)    99.8% landed                 49.8% landed
==================================== ============================ ============================

The lines printed by the scripts for the engine were::

    Layer RC correlation of dcmp_engine, estimate minus extracted over extracted
       paths  lost     mean  mean abs    worst  within 8%
        1000     0    6.35%     6.38%   20.50%      74.5%
    FAIL  dcmp_engine: mean error 6.35%, limit 3%
    PASS  dcmp_engine: every stage has 95% of its 1000 worst endpoints within its margin at sign-off

3 Causes
========

Both levels' global-route estimates are pessimistic against the sign-off
extraction, the engine's by 6.35% on average. The per-layer RC that the
set-up writes for estimation is the platform's correlated set, and it was
not calibrated against the sign-off extraction of this design. The fix is to
derive the estimation RC of each layer from the routed engine's extracted
nets and to write it into the set-up generator with its derivation.

At the top, the worst endpoints after placement and after global route are
the ``m_axis_tready`` and port paths, whose slack at sign-off also carries the
OCV derate on the 800 ps clock latency of the top. Placement times them with
ideal clocks, so their stage slack overstates what sign-off finds, and half
of the 1,000 worst endpoints after global route land more than 20 ps worse.

4 Not checked
=============

The top's figures rest on the extraction of a sign-off run that did not end.
Neither miss has a fix in this run.
