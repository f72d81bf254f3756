=======================================
Rhinoceros-DCMP Run 01, First Synthesis
=======================================

1 Run
=====

The engine was synthesized from the RTL of commit 8091249 at
``PARSE_WIDTH`` 8, its default, and once more at 16 by a parameter override
in the synthesis run alone. Both runs used the slow corner, RVT and LVT cells
and 4 threads. The top was synthesized with the engines as boxes in the CI
run of commit f8add66. Width 12 was not built, because the parse logic takes
8 or 16 only.

Earlier snapshots of the RTL at width 16 missed the clock by 214 to 464 ps by
the synthesis layout estimate. The parse half was then restructured, and the
figures below are of the restructured RTL.

2 Result and decision
=====================

The engine is more than twice the planned 28,000 cells at either width. Two
causes account for most of it. About 18,000 of the engine's cells are
inverters, one beside each flop. Every flop is one with an inverted output,
which scan swap replaces one for one with a scan flop, and synthesis keeps
the register polarity. The tail
buffer takes 14,511 cells, 8,320 flops and the 64-to-1 line read
multiplexer. The parse half synthesized alone has 30,439 cells at width 8
and 37,836 at 16.

``PARSE_WIDTH`` was set to 8. Of the two widths that can be built it comes
nearest the planned size, and it is the only one that meets the cluster
throughput target on the workload (Run 04). The Rhinoceros-DCMP Cluster
Specification (section 6.1) now gives the measured sizes, and the outline
derived from them is in Run 02.

The summary lines of the two engine runs, as recorded, were these:

::

    dcmp_engine W=8 (default)  62,719 (incl. 16 macros)  18,098  30,956 (~8,941 um2 cells)  met, +7 ps
    dcmp_engine W=16           76,164                    19,688  32,520                     met, +28 ps

The top has 41,233 cells, 12,263 of them registers, and 5,948 um2, with 0 ps
of slack by the synthesis layout estimate.

3 Before and after
==================

The planned and measured sizes are compared in the following table.

================================= =================== ===========================
item                              planned             measured
================================= =================== ===========================
``PARSE_WIDTH``                   16                  8
engine cells                      28,000 (estimate)   62,719 at 8, 76,164 at 16
engine registers                                      18,098 at 8, 19,688 at 16
engine standard-cell area         4,800 um2 after     8,941 um2 as synthesized
                                  scan, tree and
                                  repair (estimate)
engine slack, layout estimate                         +7 ps at 8, +28 ps at 16
top cells                         16,000 (estimate)   41,233
================================= =================== ===========================

4 Not checked
=============

The slack figures are estimates of the layout, and those of paths through
the window macros also rest on the typical-only SRAM model. Width 16 was
neither placed nor simulated as a netlist. No equivalence check of the
synthesized netlists is part of this record. The placed engine netlist was
proved equal to the RTL in Run 02.
