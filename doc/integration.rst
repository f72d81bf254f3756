=========================================
Rhinoceros-DCMP Cluster Integration Notes
=========================================

1 Design
========

The cluster ``dcmp_cluster`` is a hardened block of the data-lake scan
accelerator that decompresses Snappy framing-format streams. The chip carries
four of them, one for each LPDDR5X channel pair, each next to the DMA engine
that feeds its ingress and the filter that takes its egress. The cluster
holds eight ``dcmp_engine`` partitions and is handed over as one block with
its own views. Its behaviour at the ports is given in the Rhinoceros-DCMP
Cluster Interface Specification, and its floorplan and budgets in the
Rhinoceros-DCMP Cluster Specification.

The cluster's outline is 1,118.880 um x 671.220 um, derived from the first
synthesis of the engines and fixed at RTL freeze.

2 Ports
=======

The ports fall into the groups of the following table. The edge is the side
of the cluster's outline that holds the pins.

================ ================================================== ========= ======================
group            ports                                              clock     edge
================ ================================================== ========= ======================
ingress          ``s_axis_*`` (578 in, 1 out)                       core_clk  west, within the spine
egress           ``m_axis_*`` (600 out, 1 in)                       core_clk  east, within the spine
registers        ``s_axil_*`` AXI4-Lite, 32-bit data                csr_clk   south, middle
clocks           ``core_clk``, ``csr_clk``                                    south, middle
resets           ``core_rst_n``, ``csr_rst_n``                      own clock south, middle
scan             ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:0]``           south, middle
================ ================================================== ========= ======================

3 Clocks
========

``core_clk`` (937.5 ps) and ``csr_clk`` (1,875 ps) must come from one source,
with every rising edge of ``csr_clk`` on a rising edge of ``core_clk`` at the
cluster's pins. The cluster times the paths between them as synchronous and
has no synchronizer, so the two clocks must be balanced to each other at the
pins within the setup uncertainty of the limits (28 ps on ``core_clk``, 56 ps
on ``csr_clk``, 8 ps for hold). There are no asynchronous clocks.

The register ports are timed to ``csr_clk`` at the boundary, so the AXI4-Lite
master must run on ``csr_clk``, or on a clock in phase with it. The cluster's
clock insertion delay at each corner is given by its Liberty views. In the
scan shift mode both clocks run at 100 MHz with ``scan_en`` high. In the
functional mode ``scan_en`` must be held low.

4 Resets
========

Each reset must be synchronous to its own clock, and active low. The
following table gives the minimum length of each, in cycles of its clock in
which the pin is sampled low.

============== ========= ================ ================================================
reset          clock     minimum          clears
============== ========= ================ ================================================
``core_rst_n`` core_clk  7 cycles         parser, engines, merge, egress queue, counters
``csr_rst_n``  csr_clk   1 cycle          ``CTRL`` and the register slave
============== ========= ================ ================================================

The two resets may be asserted and released in either order. A core reset
drops every chunk in progress, and a chunk cut on the egress never receives
its last beat, so the egress consumer should discard a partial chunk when the
cluster is reset. After a core reset the cluster takes the next ingress beat
as the start of a packet, so the DMA should be reset with it or restart at a
packet boundary. The AXI4-Lite master should be reset with ``csr_rst_n``.
No port accepts a transfer while the logic behind it is in reset.

5 Power
=======

The cluster has one supply and one ground. The top grid runs on M7 to M9 and
joins each engine's M6 straps from M7. M8 and M9 carry power only. The grid is
fed at the chip's bump array over the cluster, and the bump pitch and size
that the grid script uses must match the chip's. The specification's static
IR-drop limit of 2.5% per rail is shared as 0.8% inside the engines and 1.7% in
the top grid, measured from the bumps, so the drop in the package and bumps
comes on top of it. The analysis assumes 3 mW for each of the 128 window
macros (384 mW). The logic power will be measured from the cluster bench's
workload run and is pending.

6 Layers
========

The engines route on M1 to M6 and the top on M1 to M7, crossing the engines on
M7 only. M8 and M9 carry the supply. The cluster uses every routing layer of
the kit, so chip signals must route around it.

7 Hand-off views
================

The repository's Makefile builds the views listed in the following table
from a clean checkout. The slow corner is SS at 0.63 V and 100 C, and the fast
corner FF at 0.77 V and 25 C.

================ ========================================================================
view             content
================ ========================================================================
GDS              the cluster merged with the eight engines' layouts
LEF              abstract with the pins on the edges of section 2 and obstructions on M1 to M9
Liberty          one per corner, slow and fast, each written from an SDC without driving
                 cells so that the integrator's drivers are not counted twice
netlist          the routed netlist of the top with the engines as instances
SPEF             extracted parasitics, one per corner, for the top and for the engine
SDC              one per mode, ``func`` and ``shift``
================ ========================================================================

The SRAM model of the kit is typical-only, so every figure that rests on the
window macros' timing is an estimate.

8 Port budgets
==============

The integrator must meet the port budgets of the specification's limits, as
listed in the following table. The budgets assume that every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output sees a load of 5 fF, so the chip's
drivers must be at least that strong and its loads no larger. Minimum delays
are 0 ps.

======================================= ========= ============== ====================
ports                                   clock     external delay share of the period
======================================= ========= ============== ====================
``s_axis_*`` inputs                     core_clk  420 ps input   45%
``s_axis_tready``                       core_clk  420 ps output  45%
``m_axis_tready``                       core_clk  609 ps input   65%
``m_axis_*`` outputs                    core_clk  609 ps output  65%
``s_axil_*`` inputs and outputs         csr_clk   750 ps         40%
``core_rst_n``                          core_clk  234.4 ps input 25%
``csr_rst_n``                           csr_clk   937.5 ps input 50%
======================================= ========= ============== ====================

These leave the cluster 489.5 ps on the ingress paths, 274 ps from
``m_axis_tready`` to the egress queue's pointer and count, 300 ps from the
egress queue to its pins, and 1,069 ps on the register paths. Every output
comes straight from a flop, and ``m_axis_tready`` reaches only the egress
queue's read pointer and count.

The core reset must arrive at its pin within a quarter of the period,
because inside the cluster it runs about 560 um from the pin at the south
middle to the ingress and egress stages at the west and east edges.
