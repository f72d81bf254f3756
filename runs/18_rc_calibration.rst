====================================
Run 18: Estimation Capacitance Trial
====================================

1 Run
=====

Run 16 found the global-route estimates of both levels high against the
sign-off extraction on nearly every path. To find how much of that is
wire capacitance, the estimate session of the RC correlation was repeated on
the same layouts (engine of ef80e6b, top after its ECO at f8dd137) with a
copy of the set-up's ``layer_rc.tcl`` in which the capacitance of M1 to M7
was scaled. Resistance, vias and every other input were unchanged, and the
extracted side was timed again on the paths that each estimate chose. The
flow itself was not run with the scaled values.

2 Result
========

The figures are given in the following table.

=============== ================ ============== =================
level           capacitance      mean error     paths within 8%
=============== ================ ============== =================
engine          as set up        5.32%          91.7%
engine          0.85 times       0.29%          98.8%
engine          0.75 times       -2.81%         92.1%
top             as set up        6.16%          73.9%
top             0.85 times       2.04%          95.5%
=============== ================ ============== =================

With the signal layers' capacitance at 0.85 times the set-up's values, both
levels meet the target (mean within 3%, 95% of paths within 8%). The
set-up takes its per-layer capacitance from the platform's estimation
table, which stands about 15% above what the extraction rules give for the
wires of these layouts.

3 Not checked
=============

No layout was built with the scaled values, so the stage margins, the
repair and the sign-off figures of such a build are not known. A factor
derived per layer from the extraction rules, in place of one factor for
all, was not tried.
