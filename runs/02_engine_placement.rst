========================================
Rhinoceros-DCMP Run 02, Engine Placement
========================================

1 Run
=====

The engine was placed at full size from the width-8 netlist of Run 01, in the
CI run from a fresh checkout of commit f8add66, through detailed placement
and the placement reports, on 4 threads. The CI run took 5 min 22 s without
mutants.

The outline is derived from the netlist by the floorplan script, which
printed the following lines:

::

    outline: synthesized standard cells               8941.4 um2
    outline: scan swap of 18098 flops                 1319.3 um2
    outline: with tree and repair, x 1.20            12312.9 um2
    outline: 16 window macros                        22471.7 um2
    outline: core at 52.0% utilization               66893.5 um2
    outline: core                                 258.768 x 258.660 um
    macros: column pitch 32.346 um, pin channel 15.626 um
    pins: 1136 on the north edge at 0.192 um on M5

With a margin of 1.08 um on each side the die is 260.928 um x 260.820 um.
The growth factor of 1.20 for the clock tree and repair is an estimate,
which the clock tree and routing runs will test.

2 Result
========

The planned outline of 228 um x 230 um rested on 4,800 um2 of standard cells.
The netlist has 8,941.4 um2 before scan swap, so the outline grew to the
figures above. The larger outline also widened the macro pin channels and
the logic band, and the 1,136 pins now fit on M5 alone.

The placed engine has 86,559 instances, 6,688 of them taps. Utilization is
51.5% as detailed placement counts it and 51.3% by the specification's
definition. The worst setup slack at the slow corner is +94.2 ps with a TNS
of 0, on paths from ``u_window.u_copy_read.first_line`` to
``rotate_source``. The global route estimate has no overflow at 28.8% usage,
but 14.4% of the die lies above what detailed routing can fill, with a peak
of 122% in a lower-row macro channel at (145.9, 70.7) um. SLVT cells are
22.7% to 23.0% of the instances (limit 32%), and the 8 scan chains hold 2,262
to 2,263 flops each.

The placed netlist was proved equal to the RTL in 14 s. The floorplan check
and the sign-off command's early run on the placed DEF gave these lines:

::

    PASS  utilization 51.3% within 48.0 to 54.0% (target 52%)
    PASS  all 1136 engine ports on the north edge (none off)
    PASS  chains balanced, lengths 2262 to 2263
    dcmp_engine: 0 checks failed

    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 92 s
    PASS  constrained  19 of 19 items passed, 92 s
    PASS  sdc          20 of 20 items passed, 93 s

3 Before and after
==================

The figures planned before synthesis and the placed figures are compared in
the following table.

============================== ======================== =========================
item                           planned                  placed
============================== ======================== =========================
placed standard-cell area      4,800 um2 (estimate)     12,312.9 um2 (estimate)
core                           228 um x 230 um          258.768 um x 258.660 um
die                                                     260.928 um x 260.820 um
utilization                    52%                      51.3% (51.5% by detailed
                                                        placement)
macro pin channel              11.8 um                  15.626 um
logic band at the port edge    62 um                    about 90 um
pin layers                     M5, with M3 for overflow M5 only
worst setup slack, placement   at least 70 ps (margin)  +94.2 ps (estimate)
============================== ======================== =========================

4 Not checked
=============

Placement is timed with ideal clocks, so hold was not analysed, and paths
through the window macros rest on the typical-only SRAM model. The hot spot
of 122% in the macro channel is known only from the global route estimate.
Detailed routing, DRC, the power grid's IR drop and the stage correlation
were not part of this run. The lock check of the early run does not apply in
a fresh checkout, so the early run ended PARTIAL. The engine mutant run
fails its control bar (Run Log, section 1).
