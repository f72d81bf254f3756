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

The design is not signed off. Section 12 says where the open items stand.
Every figure below names the run of the Rhinoceros-DCMP Run Log that made
it. The runs cited from run 12 on read the engine of commit ef80e6b and the
top's layout of f8dd137 after its scripted change. The technology set-up has
since taken its estimation RC from the kit's extraction rules (section 8 of
the specification), and the run log holds no run yet on layouts built with
it.

2 Outline and pins
==================

The outline is 1,118.880 um x 671.220 um, a rectangle of 5:3 derived from
the routed engine in section 6.2 of the specification and fixed at RTL
freeze. The core is inset by 1.080 um on every side. Engines 0 to 3 form the
south row (R0) and engines 4 to 7 the north row (MX), and the top logic fills
the 109.620 um spine between the rows.

The pins fall into the groups of the following table. The exact location of
every pin is that of the LEF view.

============ ==================================================== ===== ========= ============================ ===========================
group        ports                                                pins  clock     edge                         layers and pitch
============ ==================================================== ===== ========= ============================ ===========================
ingress      ``s_axis_*`` (578 in, 1 out)                         579   core_clk  west, centred on the spine   M4 and M6 in turn, 0.176 um
egress       ``m_axis_*`` (600 out, 1 in)                         601   core_clk  east, centred on the spine   M4 and M6 in turn, 0.176 um
registers    ``s_axil_*``, 32-bit data                            98    csr_clk   south, middle channel        M5 and M3 in turn, 0.096 um
clocks       ``core_clk``, ``csr_clk``                            2               south, middle channel        M5 and M3 in turn, 0.096 um
resets       ``core_rst_n``, ``csr_rst_n``                        2     own clock south, middle channel        M5 and M3 in turn, 0.096 um
scan         ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:0]``   137             south, middle channel        M5 and M3 in turn, 0.096 um
supply       ``VDD``, ``VSS``                                                     over the whole outline       M9 straps
============ ==================================================== ===== ========= ============================ ===========================

The 239 south pins take 22.944 um of the edge, centred on the channel
between engines 1 and 2 at x = 559.224 um.

3 Layers
========

The engines route on M1 to M6. Top signals use M1 to M7 and cross the
engines on M7 only, and the top's clock tree runs on M6 and M7. M8 and M9
carry the supply only. The LEF obstructs every layer from M1 to M9 over the
outline, apart from the pins, so chip signals must route around the cluster.

4 Power
=======

4.1 Grid
--------

The cluster has one supply (``VDD``) and one ground (``VSS``). The top's grid
is given in the following table. The pitch is that of each net's straps.

===== ======================================================== ========= =========
layer use                                                      width     pitch
===== ======================================================== ========= =========
M1    rails on every row, joined to M2                         0.018 um  row
M2    rails on every row                                       0.018 um  row
M5    spine straps                                             0.120 um  5.400 um
M6    spine straps                                             0.288 um  5.400 um
M7    straps over the spine and the engines, joined to every   0.544 um  10.800 um
      engine's M6 straps
M8    mesh of both nets                                        1.600 um  5.200 um
M9    mesh of both nets, and the supply pins                   1.600 um  5.200 um
===== ======================================================== ========= =========

4.2 Bump feed
-------------

The mesh is fed from the chip's bump array over the cluster, which reaches
the M9 straps of its own net under each pad. The grid script assumes 16 um
square pads, the bumps of each net 50 um apart in both directions, the
``VSS`` bumps from 25 um inside the lower left corner of the core, and the
``VDD`` bumps 25 um further in both directions. That gives 22 columns and 13
rows, 286 bumps of each net. The feed points for the sign-off drop analysis
are written with the grid to ``build/pnr/dcmp_cluster/bumps.toml``, and a
copy is kept as ``signoff/dcmp_cluster.bumps.toml``. When the chip's bump
pitch, size or offset differs, ``bump_pitch``, ``bump_size`` and
``bump_offset`` in ``flow/dcmp_cluster/setup.tcl`` must be changed, and the
grid, the copy and the drop analysis redone.

The supply pins of the LEF are the M9 straps of each net, each cut into
pieces halfway between the M8 straps below it, so that a drop analysis at
the chip level feeds the cluster's current at many points and not at the
middle of one long pin.

4.3 IR drop
-----------

The specification limits the static IR drop to 2.5% a rail. Because the
drops of the levels add, the limit is shared as 0.8% (5.6 mV of 0.70 V)
inside the engines and 1.7% (11.9 mV) in the top grid, measured from the
bumps. The drop in the package and the bumps comes on top of it.

The specification assumes 3 mW for each window macro, which is 48 mW an
engine and 384 mW for the 128 macros. The engine's sign-off analysis adds
those 3 mW to each macro instance. The top's analysis takes each engine at
111.85 mW, the engine's workload power of run 05 of the run log. The results
are given in the following table. They rest on the typical-only SRAM view and
are estimates.

=========================== ======================================== ========
figure                      value                                    run
=========================== ======================================== ========
static IR drop, engine      0.221% on ``VDD``, 0.255% on ``VSS``     27
static IR drop, top         0.588% on ``VDD``, 0.480% on ``VSS``     27
engine power, workload      112.1 mW                                 27
cluster power, workload, TT 933.8 mW                                 27
=========================== ======================================== ========

On the layouts of run 21, 96.1 mW of the engine's 111.4 mW lay in its SRAMs,
and 894.8 mW of the cluster's 933.9 mW in the engines. That split was not
taken again in runs 23 to 27.

5 Clocks
========

``core_clk`` (937.5 ps) and ``csr_clk`` (1,875 ps) must come from one
source, with every rising edge of ``csr_clk`` on a rising edge of
``core_clk`` at the cluster's pins. The cluster times the paths between them
as synchronous and has no synchronizer. The setup uncertainty is 28 ps on
``core_clk`` and 56 ps on ``csr_clk`` and between the clocks, the hold
uncertainty 8 ps, and the timing carries a 5% OCV derate. The chip must keep
the two clocks aligned at the pins within these figures. There are no
asynchronous clocks. In the scan shift mode both clocks run at 100 MHz.

Inside the cluster the ``core_clk`` tree takes each engine's clock pin as a
sink with the engine's own insertion delay at that corner, so that the
engines' port registers are clocked with the top's. The ``csr_clk`` tree is
delayed at its root until its mean register arrival meets that of
``core_clk`` within 10 ps at the slow corner. Both trees are built from SLVT
buffers and inverters of middle drive strength (run 11).

On the top's layout of f8dd137, after its scripted change, the top's
registers are clocked on average 667.5 ps after the ``core_clk`` pin at the
slow corner and 432.4 ps after it at the fast corner (run 15). Each Liberty
view gives the insertion delay at its own corner, and no run has recorded the
typical figure. The chip's clock tree should take the cluster's clock pins
as sinks with that insertion delay, so that the chip's registers at the
cluster's ports are clocked with the cluster's registers, as the port
budgets of section 7 assume.

6 Resets
========

Each reset is active low and must be synchronous to its own clock. The
following table gives the minimum length of each, in cycles of its clock in
which the pin is sampled low, and its arrival budget after the clock edge at
the cluster's registers.

============== ========= ========= ================= ================================================
reset          clock     minimum   arrival           clears
============== ========= ========= ================= ================================================
``core_rst_n`` core_clk  7 cycles  234.4 ps (25%)    parser, engines, merge, egress queue, counters
``csr_rst_n``  csr_clk   1 cycle   937.5 ps (50%)    ``CTRL`` and the register slave
============== ========= ========= ================= ================================================

The core reset gets a quarter of the period outside, because inside the
cluster it runs about 560 um from the pin at the south middle to the ingress
and egress stages at the west and east edges. It should come from a reset
synchronizer beside the south edge.

The two resets may be asserted and released in either order. A core reset
drops every chunk in progress, and a chunk cut on the egress never receives
its last beat, so the egress consumer should discard a partial chunk when the
cluster is reset. After a core reset the cluster takes the next ingress beat
as the start of a packet, so the DMA should be reset with it or restart at a
packet boundary. The AXI4-Lite master should be reset with ``csr_rst_n``. No
port accepts a transfer while the logic behind it is in reset. Section 9 of
the interface specification gives the effect of each reset in full.

7 Port budgets and timing views
===============================

The chip must meet the port budgets of the specification's limits, listed in
the following table. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to see 5 fF, so the chip's drivers
must be at least that strong and its loads no larger. Minimum delays are
0 ps. The window is what the budget leaves inside the cluster, after the
setup uncertainty and, on an input, the capturing flop's setup time of about
26 ps at the slow corner.

========================== ======== =============== ===== ============================
ports                      clock    external delay  share window inside the cluster
========================== ======== =============== ===== ============================
``s_axis_*`` inputs        core_clk 420 ps input    45%   463.5 ps
``s_axis_tready``          core_clk 420 ps output   45%   489.5 ps
``m_axis_tready``          core_clk 609 ps input    65%   274 ps
``m_axis_*`` outputs       core_clk 609 ps output   65%   300 ps
``s_axil_*`` inputs        csr_clk  750 ps input    40%   1,043 ps
``s_axil_*`` outputs       csr_clk  750 ps output   40%   1,069 ps
``core_rst_n``             core_clk 234.4 ps input  25%   649.1 ps
``csr_rst_n``              csr_clk  937.5 ps input  50%   855.5 ps
scan ports, ``func`` mode  core_clk 93.75 ps        10%   carry no data in this mode
scan ports, ``shift`` mode core_clk 5 ns of 10 ns   50%
========================== ======== =============== ===== ============================

In the ``shift`` mode every functional port keeps its functional budget.
Every output comes straight from a flop, except ``m_axis_tdata``,
``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tid`` and ``m_axis_tuser``,
which pass a two-way select between the egress queue's two entries, both
select and entries held in flops. ``m_axis_tready`` reaches only the egress
queue's read pointer and occupancy flags.

The budgets count from the mean clock arrival at the cluster's registers.
The SDC files take that reference from the timing helper that the sign-off
command installs, so a chip-level session that reads them must provide the
same helper or put the insertion delay of section 5 in its place.

For chip-level timing the Liberty views are used, the slow view for setup
and the fast view for hold, with the typical view for typical-corner
analysis and power. The corners are given in the following table. The views
model the ``func`` mode alone, so the ``shift`` mode is timed on the netlist
and SPEF with its own SDC. Flat timing across both levels, on the engine of
ef80e6b and the top's layout of f8dd137, met in both modes at the slow and
fast corners (run 15).

======== ====== ========= ============
view     corner supply    temperature
======== ====== ========= ============
slow     SS     0.63 V    100 C
typical  TT     0.70 V    25 C
fast     FF     0.77 V    0 C
======== ====== ========= ============

8 Scan
======

The design is fully scanned, with 68 chains. ``scan_in[3:0]`` and
``scan_out[3:0]`` carry the top's 4 chains, and bit 4 + 8e + k carries chain
k of engine e. The chain lengths are given in the following table.

=============== ============== ========================== =======
chains          number         flops in each              run
=============== ============== ========================== =======
engines         64, 8 each     2,262 to 2,263             02
top             4              3,065 to 3,066             03
=============== ============== ========================== =======

The top's chain 3 passes from ``core_clk`` to ``csr_clk`` through one lockup
latch (run 06). To shift, ``scan_en`` is held high, both clocks run at
100 MHz and both resets are held high. Every clock gate is then open through
its test enable. The longest chain takes 3,066 shift cycles, 30.66 us at
100 MHz. The chains are stitched by location after the first global
placement, so a new build may move a flop between chains of one level. In
the RTL ``scan_out`` is tied low, and only the netlist carries the chains.
``make scan-shift`` simulates a shift through every chain of both levels.

9 Registers
===========

The register map, the access rules and the outcome of requests that meet on
one register are given in sections 6 and 8 of the interface specification.
The slave decodes an 8-bit byte address with bits 1:0 ignored, and holds its
registers at offsets 0x00 to 0x3C. An offset outside the map returns SLVERR.
The AXI4-Lite master must run on ``csr_clk``, or on a clock in phase with it,
because the register ports are timed to ``csr_clk``.

10 Hand-off views
=================

``make views`` builds both levels from a clean checkout and copies each
level's views into ``build/handoff/dcmp_cluster/`` and
``build/handoff/dcmp_engine/`` (``make views-dcmp_cluster`` and ``make
views-dcmp_engine`` build one level). The views of the cluster are given in
the following table, with the file that make writes first and what it is
made from.

========== ============================= ============================================ ===========================================
view       name in build/handoff/        written first to                             made from
========== ============================= ============================================ ===========================================
GDS        ``final.gds``                 ``build/pnr/dcmp_cluster_eco/final.gds``     the final DEF, merged with the kit's cell
                                                                                      layouts and the engine's ``final.gds``
                                                                                      through the kit's layer map
LEF        ``dcmp_cluster.lef``          ``build/views/dcmp_cluster/``                abstract of the final database, with the
                                                                                      occupied layers obstructed
Liberty    ``dcmp_cluster_slow.lib``,    ``build/views/dcmp_cluster/``                timing model of the final database and its
           ``dcmp_cluster_typical.lib``,                                              SPEF, one corner to a session with the
           ``dcmp_cluster_fast.lib``                                                  engine's view of that corner, with the
                                                                                      ``func`` SDC less its driving cells
netlist    ``final.v``                   ``build/pnr/dcmp_cluster_eco/final.v``       the final database, without tap and
                                                                                      filler cells, the engines as instances
SPEF       ``final.spef``                ``build/pnr/dcmp_cluster_eco/final.spef``    one extraction of the final database
SDC        ``dcmp_cluster.sdc``,         ``constraints/``                             the repository, ``func`` and ``shift``
           ``dcmp_cluster_shift.sdc``
resolved   ``dcmp_cluster_func_*.sdc``,  ``build/views/dcmp_cluster/``                the repository's SDC of the mode, read on
SDC        ``dcmp_cluster_shift_*.sdc``                                               the final database and SPEF at one corner
           (``*`` is ``slow`` or                                                      (slow or fast) with the engine's view of
           ``fast``)                                                                  that corner, and written with every port
                                                                                      delay resolved
database   ``final.odb``, ``final.def``  ``build/pnr/dcmp_cluster_eco/final.odb``     the routed database
                                         and ``final.def``                            ``build/pnr/dcmp_cluster/final.odb`` after
                                                                                      the scripted change of
                                                                                      ``flow/dcmp_cluster/eco.tcl``
========== ============================= ============================================ ===========================================

The engine's views are made in the same way from ``build/pnr/dcmp_engine/``,
which has no scripted change, and ``build/views/dcmp_engine/``. The
cluster's GDS already contains the engine's layout. The engine's views are
needed where the cluster's netlist is timed with its engines, as in the
``shift`` mode or in flat timing.

The kit has one set of extraction rules, so the SPEF of each level is one
extraction that serves every corner. The Liberty views of all three corners
are timed on it. The scripts are ``flow/lib/finish.tcl`` (database, netlist
and SPEF), ``flow/lib/eco.tcl`` (the same for the cluster after its change),
``flow/lib/views.tcl`` (LEF and Liberty), ``flow/lib/handoff_sdc.tcl``
(resolved SDC) and ``flow/lib/gds_merge.py`` (GDS).

The repository's SDC is the source for the flow and for sign-off. Its port
budgets count from the register whose clock arrival is nearest the mean of
the tree, which a script of the sign-off environment finds on the layout, so
the file cannot be read without that script. The resolved SDC names that
register as the reference pin of every port delay and can be read alone. Its
header names the source, the database, the corner and the units (ps and fF).
The register can differ between the slow and the fast corner, so each corner
has its own file. ``make measure-handoff-sdc`` times the final database and
SPEF of each level with the repository's SDC of each mode and with the
resolved file of that mode and corner, and compares the setup and hold slack
of every port and the worst slack of the level. On the layouts of runs 24 to
29 all eight files agree with the repository's SDC within 0.01 ps. A port
path is credited with the clock path that its register shares with the
reference register, so another pick of that register can move the ports'
slack. The slow-corner file timed at the fast corner differs by up to about
2.7 ps at the engine's ports, so the file of the corner in use must be
taken.

The timer matters as well. At an output delay the usual reading under
on-chip variation takes the reference register's clock path early and
credits the part that it shares with the launching register, as the
project's timer does. The sign-off command's timer takes that path late
and credits nothing, and on the layout of run 27 it read
``m_axis_tdata[424]`` 64.8 ps better with the same reference register (run
28). The top's egress outputs are closed under the usual reading, with
each corner's own reference register, to at least 15 ps of setup at the
slow corner in the scripted change, and its other steps read the port paths
against the same registers.

11 Estimates
============

The kit's SRAM model has one typical Liberty view (TT, 0.70 V, 25 C), which
is read unchanged at every corner. Every figure that rests on the window
macros is therefore an estimate: the timing of paths into and out of the
macros (which the engine derates by 10% in place of 5%), the macros' input
hold, the SRAM power, and the workload power and IR drop of both levels. The
kit also ships no layout for ``fakeram_256x128``, so the 128 macros are
empty cells in the GDS.

12 Open items
=============

Each miss that is still open stands as one row in ``signoff/pending``, with
its latest figure and cause. The rows change with every run, so they are not
repeated here. They cover the mutant bars of both levels, the RC correlation
of both levels, and the top's level check, which waits for a passing whole
run of the engine.
