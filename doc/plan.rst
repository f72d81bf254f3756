=====================================
Rhinoceros-DCMP Cluster Specification
=====================================

1 Design
========

The Rhinoceros-DCMP cluster decompresses Snappy framing-format streams for
the data-lake scan accelerator. A chip carries four clusters, one for each
LPDDR5X channel pair. The core clock is the memory controller's 1:8 rate at
8,533 MT/s, which is 1.0667 GHz (937.5 ps).

Compressed chunks arrive on a 512-bit AXI4-Stream ingress. A chunk parser
hands each whole chunk to a free engine, eight engines decode in parallel,
and an egress arbiter of one merge node per column merges their 64-byte
beats onto a 512-bit AXI4-Stream egress. The block is built in ASAP7 on two
levels. The engine ``dcmp_engine`` is hardened once and placed eight times,
and the top ``dcmp_cluster`` holds the parser, the arbiter, the register slave
and the buses between them. Everything seen at the ports and registers is
given in the Rhinoceros-DCMP Cluster Interface Specification.

The fixed names are given in the following table.

================= ====================================================================
item              name
================= ====================================================================
top level         ``dcmp_cluster``
partition         ``dcmp_engine``, engine e in column e mod 4 and row e / 4
clocks            ``core_clk`` 937.5 ps, ``csr_clk`` 1,875 ps, same source
resets            ``core_rst_n``, ``csr_rst_n``, active low, synchronous
modes             ``func``, and ``shift`` (scan shift at 100 MHz, ``scan_en`` high)
window SRAM       ``fakeram_256x128`` behind the wrapper ``window_bank``
sizing parameter  ``PARSE_WIDTH``, byte offsets per parse window, 8 (8 or 16 allowed)
================= ====================================================================

2 Top-level units
=================

All top logic except the register slave runs on ``core_clk``. Data flows west
to east along a horizontal spine between the two engine rows. The units are
listed in the following table.

================== ==========================================================================
unit               function
================== ==========================================================================
ingress stage      registers every ingress signal at the west edge, ``s_axis_tready`` from
                   a flop
chunk parser       reads framing headers at any byte offset of a beat, drops skippable
                   chunks, numbers each data chunk and sends it whole to one free engine
distribution bus   one 512-bit bus with a per-engine select, registered once per column,
                   with credit flow control so that the bus holds no ready path
egress merge       one node per column, a register slice with a two-entry skid buffer and a
                   registered ready, weighted round robin (2c for the west input at column
                   c, 1 for each own engine), nothing granted ahead
egress stage       two-entry output queue at the east edge, whose read pointer and count are
                   the only flops that ``m_axis_tready`` reaches
register slave     AXI4-Lite on ``csr_clk``, control, status and counters, crossing to
                   ``core_clk`` on the synchronous 2:1 path
================== ==========================================================================

3 Engine
========

3.1 Pipeline
------------

An engine decodes one chunk at a time into its own 64 KiB window and emits at
most ``PARSE_WIDTH`` bytes a cycle as 64-byte beats. A copy whose source is
already in the window reaches the ``out_`` pins at most 13 cycles after its
tag is at the ``in_`` pins, on an idle engine, as defined in section 7.5 of
the interface specification. The planned stages are listed in the following
table. They use 11 cycles and leave two for the designers.

===== ======================================================================================
cycle stage
===== ======================================================================================
0     ``in_`` register at the port edge
1     input buffer and aligner, a parse window of ``PARSE_WIDTH`` offsets plus 4 bytes of
      look-ahead, from the staging read-back or the input register
2     speculative tag decoders at every offset (kind, tag length, output length, offset,
      next-tag offset)
3     pointer-jumping chain selector with log2(``PARSE_WIDTH``) jump levels, and the
      one-cycle start-offset carry of about ten gates
4     literal and copy issue, output addresses by prefix sum, copy source address, format
      and overrun checks
5     dependency tracker and bank request, driving the macro inputs
6     SRAM read of two adjacent lines, and two-line select in the same cycle
7     replicate and rotate of 16 source bytes, merge with literals, write placement
8     output line assembly, feeding the window write and the packer
9     output packer, 64-byte beat assembly, CRC-32C update off the beat path
10    ``out_`` register at the port edge
===== ======================================================================================

Literals longer than the parse window pass at ``PARSE_WIDTH`` bytes a cycle
under a counter outside the carry loop, and an uncompressed chunk is one
literal. For a copy offset d below 16, output byte i takes source byte
i mod d with the phase carried between slices, so run-length copies run at
full rate. Completed output lines are held in 16 line slots of flops, one
for each bank (line i in slot i mod 16), until the window has taken them and
the packer has moved them into a beat. Source bytes between issue and the
window are forwarded from these slots and from the merge stage's output.
Only a slice issued in the previous cycle can then hold up a copy, at any
offset of 16 or more. The packer takes its bytes from the output line
assembly, never from the window.

Each slice from issue to the window carries at most one copy piece, so an
engine issues about one copy a cycle at any width. The last slice of a chunk
also tells the window whether an element failed. When none failed (a good
chunk, a CRC error, or elements that end at the payload end short of the
preamble) the packer puts the status on the beat that holds the chunk's last
byte. After a failing element it follows the rule of section 5.2 of the
interface specification, which adds an empty beat when the bytes fill whole
beats. To tell the two cases apart, a whole beat that ends at the newest byte
is held until the next slice arrives.

3.2 Throughput
--------------

On the sustained workload the cluster must average at least 3.5 bytes of
egress a cycle per parse offset, which is 28 bytes a cycle at the chosen
``PARSE_WIDTH`` of 8 (56 at 16). That is 3.5 engines at their full rate and
44% of the egress, so at least four engines must be busy at once. The parser
delivers each chunk sequentially, and an engine that took its input at its
decode rate would hold the ingress for the whole chunk. Each engine therefore
takes its compressed chunk at up to 64 bytes a cycle (section 3.3). When all
eight are busy the merge weights give each engine an eighth of the egress.
The sustained workload is the case generator's set of 13 data-lake pages of
16 to 56 KiB (418.5 KiB in all) of integer, quantity, timestamp, dictionary,
float and text columns, each framed by the Snappy library as a stream of one
data chunk, in packets of one to three pages and sent three times with
staging on, a beat always offered at the ingress and the egress always ready.

Because an engine issues about one copy a cycle (section 3.1), its rate on
the workload is set by its copies more than by its width, and a wider parse
window raises the target without raising the egress. The cluster bench's run
``test=workload`` measures the figure, and section 6.1 gives it at both
widths.

3.3 Input staging and the tail buffer
-------------------------------------

With staging enabled for a chunk, its last 1 KiB of input goes to a tail
buffer of flops (8,192 bits), and the rest is staged in the window so that it
ends where the tail begins, at the window's last byte. Output is written from
address 0 upward and never into a line that holds staged input still to be
parsed. A chunk that breaks this rule ends with the staging-overrun status.
The exact rule, and the staging bound of 946 bytes of excess input that it
guarantees, are given in section 7.4 of the interface specification. With
staging disabled the engine takes input at its decode rate and decodes every
valid chunk, so software resubmits an overrun chunk with staging off.

The reference encoder's worst element pair (a 61-byte literal with a 2-byte
tag, then a 4-byte copy with a 3-byte tag) takes one byte more than it gives
for every 65 bytes of output, about 1,012 bytes over a 64 KiB chunk. This is
above the guaranteed 946 bytes, so a full chunk made of that pair alone
overruns with staging on. The reference framing encoder stores such a chunk
uncompressed, but other encoders may not.

3.4 Window memory
-----------------

The window is 16 banks of ``fakeram_256x128``, one 16-byte line a word. Line i
is in bank i mod 16 at word i / 16, so 4,096 lines hold 64 KiB and any four
consecutive lines lie in four different banks. Each bank has one read or
write port and no byte mask, so output lines are assembled whole in flops
before they are written.

In one cycle the banks serve one staging beat (4 lines in one bank group),
and either a parse read-back of 2 lines or the reads of one copy slice (1 or
2 lines). A copy slice is never taken in a cycle in which a read-back is
taken, whatever their banks, because the two share the two-line select.
Output writes take every bank that is left, each bank writing the line that
waits in its own slot (section 3.1), so up to 16 lines can be written in one
cycle. A copy slice that is not waiting for a line slot holds the banks of
its source line and of the next line against output writes, whether it reads
them or not. The outcome of every meeting is given in section 8.4 of the
interface specification.

A read-back brings 32 staged bytes, and the parser takes at most
``PARSE_WIDTH`` input bytes a cycle. At the width of 8, read-backs therefore
take at most one cycle in four, on average, while staged input is parsed.
No copy slice is taken in those cycles, so an engine issues fewer than one
copy a cycle on staged input. The workload run of section 6.1 stages every
one of its chunks, and its figure of 4.171 bytes a cycle per offset (33.4
bytes a cycle, against the 28 that the target needs) includes these waits.

Staging writes have the highest priority, so every arriving beat goes into
the window at once, the input buffer holds only two beats, and the credit that
an engine returns is its reserved staging space. The decoder stalls on a bank
that staging holds only while the chunk arrives, for its compressed length
divided by 64 cycles. The macro clock pins are clocked about 40 ps ahead of
the flops that drive the macro inputs, so that the macro's 50 ps input hold
(55 ps with the 10% derate of a typical-only view) is met without delay cells,
and the read path gains the same time. These figures rest on the typical-only
SRAM model and are estimates.

4 Clocks, resets and test
=========================

``core_clk`` and ``csr_clk`` enter at the south edge. They come from one
source with their rising edges aligned, and they are declared as related
clocks and timed as synchronous. The engines use ``core_clk`` only.

Both resets are synchronous. ``core_rst_n`` passes 2 flops at the top, then
one flop per column on the way to the engines, then 2 flops inside each
engine. ``csr_rst_n`` passes 2 flops at the top. Each reset pin drives flop
inputs only, the first stage of its pipeline and one registered copy in each
port block of its clock, which closes that port's handshakes until the
pipelined reset holds the logic. ``csr_rst_n`` also reaches the register
slave's state, ready and response flops, which it clears at the first edge
that samples it low, and the write enables of ``CTRL`` and of the ``ERROR``
clear. Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. The minimum lengths that
follow from these depths and the effect of each reset are given in section 9
of the interface specification.

Clock gates sit behind the wrapper ``clock_gate`` around the kit's ICG, whose
test enable comes from ``scan_en``. Each gate is held open while its domain's
reset is asserted, from the same reset pipeline stage as the flops it clocks,
so that a synchronous reset reaches every gated flop from any start state.
SRAMs sit behind ``window_bank``.

The design is fully scanned, with 8 balanced chains per engine and 4 at the
top, stitched by location after the first global placement. A lockup latch is
placed wherever a chain passes from one clock to the other. The engine's scan
ports are declared in its RTL with outputs tied low, so that its LEF and RTL
agree.

5 Floorplan
===========

5.1 Top
-------

The top is a rectangle of 5:3. Engines 0 to 3 form the south row, placed R0
with their port edge facing north. Engines 4 to 7 form the north row, mirrored
(MX) with their port edge facing south. The channels between engines of a row
are at most 12 um wide. The spine between the rows holds the top logic in data
flow order, as listed in the following table.

=================================== ====================================================
spine position                      contents
=================================== ====================================================
west end                            ingress stage and chunk parser
each column, between its engines    one distribution register stage, the column reset
                                    flop and the merge node
east end                            egress stage
middle of the south side            register slave
=================================== ====================================================

Ingress pins are on the west edge within the spine's span, egress pins on the
east edge, and the AXI4-Lite, clock, reset and scan pins on the south edge at
the middle channel.

5.2 Engine
----------

The engine has every pin on its port edge, ordered as the spine buses run,
with ``in_*`` on the west half, ``out_*`` on the east half and the clock near
the middle. The 16 macros, all R0, stand in two rows of eight on the side away
from the port edge. Their pins are on their west edges, so each macro has a
channel to its west. The logic band between the macros and the port edge
holds, from west to east, the input stage, the decoders and chain selector,
issue, and the packer with the output stage. The window select and rotate
logic sits along the macro rows, and the macro pins are reached over the
macros on M5 and M6.

5.3 Layers and power
--------------------

The engines route on M1 to M6, with their supply pins on M6 straps. Top
signals use M1 to M7, and cross the engines on M7 only. M8 and M9 carry power
only. The top grid on M7 to M9 joins each engine's M6 straps from M7 and is fed
at the chip's bump array over the cluster, at the pitch and bump size that
chip integration gives.

The top's clock tree treats each engine's ``core_clk`` pin as a sink with the
engine's insertion delay at that corner, taken from the engine's timing views,
so that the engine's port registers are clocked within the port-register skew
bar of the column registers.

Both trees are built from SLVT buffers and inverters of middle drive
strength, and the top's tree is routed on M6 and M7. The top's registers are
therefore clocked about 640 ps after the clock pin at the slow corner. The
budget of ``m_axis_tready`` counts from the mean register clock arrival, and
the 5% OCV derates on that arrival take about 10% of it from the window of
that input, so every picosecond of insertion delay matters there. With LVT
clock cells and the tree on M4 to M7 the registers sat at about 815 ps, and
the egress queue's pointer flops missed setup by 16 ps.

6 Budgets
=========

6.1 Sizes
---------

The sizes were planned before the RTL and corrected at the first synthesis,
which built the engine at both widths that its parse logic supports. They are
given in the following table. Cell counts include the 16 window macros, and
the synthesis area counts each macro at 1,375.9 um2.

================================== ======================= ===================================
item                               planned                 measured
================================== ======================= ===================================
engine cells, ``PARSE_WIDTH`` 8    28,000 (estimate)       62,719, of which 18,098 registers
engine cells, ``PARSE_WIDTH`` 16   28,000 (estimate)       76,164, of which 19,688 registers
engine cells, ``PARSE_WIDTH`` 12                           not built, the parse logic takes
                                                           8 or 16 only
engine area, ``PARSE_WIDTH`` 8                             30,956 um2, of which 8,941 um2
                                                           standard cells
engine area, ``PARSE_WIDTH`` 16                            32,520 um2
engine slack at synthesis                                  +7 ps at 8, +28 ps at 16 (layout
                                                           estimate)
parse half alone                                           30,439 cells at 8, 37,836 at 16
tail buffer                        about 8,200             14,511 cells (8,320 flops and the
                                                           64-to-1 line read multiplexer)
engine cell area, placed           4,800 um2 (estimate)    12,312.9 um2 with scan, tree and
                                                           repair (estimate, section 6.2)
engine macros                      16 x 16.72 um x 84.0 um 22,471.7 um2
                                   = 22,472 um2
engine instances after placement                           86,559, of which 6,688 taps
top cells, engines as boxes        16,000 (estimate), of   41,233, of which 12,263 registers,
                                   which about 6,000 flops 5,948 um2, 0 ps of slack (layout
                                                           estimate)
================================== ======================= ===================================

The engine is more than twice its planned size at either width. About 18,000
of its cells are inverters, one beside each flop. Every flop is one with an
inverted output, which scan swap replaces one for one with a scan flop, and
synthesis keeps the register polarity. The tail buffer alone takes 14,511 cells. The slack
figures of synthesis are estimates, and those on paths through the window
macros also rest on the typical-only SRAM model.

``PARSE_WIDTH`` is set to 8. Of the two widths that can be built, 8 comes
nearest the planned engine size. It is also the only one that meets the
throughput target of section 3.2 on the workload. The cluster bench measured
4.171 bytes of egress a cycle per offset at 8 and 2.086 at 16, against the
target of 3.5. Both figures are about 33.4 bytes a cycle, because an engine
issues about one copy a cycle at either width. The specification allows 8
or 16.

6.2 Outlines
------------

Utilization is standard cells (logic, buffers, clock tree and taps, without
fill or decap) plus macros, over the core area. The floorplan script derives
the engine outline from the synthesized netlist in the steps of the following
table. The growth factor for the clock tree and repair is an estimate.

=========================================== ==============
step                                        area
=========================================== ==============
synthesized standard cells                  8,941.4 um2
scan swap of the 18,098 flops               1,319.3 um2
sum                                         10,260.7 um2
with clock tree and repair, x 1.20          12,312.9 um2
16 window macros                            22,471.7 um2
sum                                         34,784.6 um2
core at 52% utilization                     66,893.5 um2
=========================================== ==============

The core is made square on the placement grid with an even number of rows,
which gives 258.768 um x 258.660 um. With a margin of 1.08 um on each side the
engine die is 260.928 um x 260.820 um. The placed engine has 51.3% utilization
by this definition (51.5% as the detailed placement counts it).

The two macro rows take 2 x 84.24 um of the core height (84.0 um rounded up
to whole rows), which leaves a logic band of about 90 um at the port edge. The
eight macros of a row stand at a pitch of 258.768 / 8 = 32.346 um, which
leaves a pin channel of 15.626 um west of each.

The top die follows from the engine. Four engines and three channels of
11.664 um (27 steps of the 0.432 um placement grid, the widest under 12 um)
make a row of 4 x 260.928 + 3 x 11.664 = 1,078.704 um. With a margin of 20 um
at each end that is 1,118.704 um, and rounded to the placement grid the die
is 1,118.880 um wide. At 5:3 the height is 671.328 um, rounded to whole pairs
of rows (0.540 um) 671.220 um. The two engine rows take 2 x 260.820 =
521.640 um of it and the margins at the north and south edges 2 x 19.980 um
(37 pairs of rows each), so the spine between the rows is 109.620 um high.
That is more than the planned 100 um because the width sets the height. The
rows are centred with 19.872 um at the west end and 20.304 um at the east
end, and the middle channel, between engines 1 and 2, is centred at
x = 559.224 um.

6.2.1 RTL freeze
~~~~~~~~~~~~~~~~

RTL freeze is declared at commit a2a7486, and both outlines are fixed there.
The first routed engine (run 05 of the run log) measures 12,375 um2 of
standard cells. With its taps and the 16 macros it fills 52.35% of the
66,933 um2 core. At exactly 52% the same cells would ask for a core of
67,385 um2, 0.7% more, which is less than one placement row on each side, so
the derived outline is kept. The frozen outlines are given in the following
table.

============ ========================= =========================
level        die                       core
============ ========================= =========================
engine       260.928 um x 260.820 um   258.768 um x 258.660 um
top          1,118.880 um x 671.220 um as derived above
============ ========================= =========================

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, and the run log names it.

6.3 Pins and spine tracks
-------------------------

The engine has 1,136 pins on its 260.928 um port edge. Spread over the edge
less 2 um at each corner they would take 0.224 um each, more than the pin
pitch of 0.192 um on M5 (every fourth track). Every pin therefore stands on
M5 at 0.192 um, centred on the edge, with the 517 ``in_*`` pins in the west
part and the 598 ``out_*`` pins in the east part. M3 is not needed for
overflow.

About 1,250 east-west signals run along the spine: the 515 bits of the
distribution bus, the 598 bits of the merge path, and the credit, free,
status, enable and reset lines. The 109.6 um spine has 2,283 tracks on M4
(0.048 um) and 1,712 on M6 (0.064 um), 3,995 in all, so the spine signals
take under a third of them. The 579 ingress and 601 egress pins stand on the
west and east edges within the spine, alternating between M4 and M6. The
larger group sets their pitch, the spine height less 2 um at each end over
601 pins, (109.620 - 4) / 601 = 0.176 um, which puts each layer's pins
0.352 um apart, above 7 tracks of M4 and 5 of M6. The 239 register, clock,
reset and scan pins are on the south edge, centred on the middle channel,
alternating between M5 and M3 at 0.096 um, so each layer's pins stand
0.192 um apart (every fourth M5 track) and the group takes 22.944 um of
edge.

6.4 Port budgets
----------------

The top port budgets are the specification's limits. Each window in the
following table is the period less the external delay and the setup
uncertainty, and for an input path also less the capturing flop's setup time
(about 26 ps at the slow corner, from the kit's Liberty). The external
delays count from the mean clock arrival at the top's registers, so each
window runs between the port and a register clocked at that arrival.

=================================== ========== ========== ===========================
path                                period     external   window inside the cluster
=================================== ========== ========== ===========================
ingress inputs to the ingress flops 937.5 ps   420 ps     937.5 - 420 - 28 - 26 = 463.5 ps
ingress stage to ``s_axis_tready``  937.5 ps   420 ps     937.5 - 420 - 28 = 489.5 ps
``m_axis_tready`` to queue flops    937.5 ps   609 ps     937.5 - 609 - 28 - 26 = 274 ps
queue flops to egress outputs       937.5 ps   609 ps     937.5 - 609 - 28 = 300 ps
AXI4-Lite inputs to their flops     1,875 ps   750 ps     1,875 - 750 - 56 - 26 = 1,043 ps
AXI4-Lite flops to their outputs    1,875 ps   750 ps     1,875 - 750 - 56 = 1,069 ps
``core_rst_n`` to its first flops   937.5 ps   234.4 ps   937.5 - 234.4 - 28 - 26
                                                          = 649.1 ps
``csr_rst_n`` to its first flops    1,875 ps   937.5 ps   1,875 - 937.5 - 56 - 26
                                                          = 855.5 ps
=================================== ========== ========== ===========================

The reset pins stand at the south middle, about 560 um from the ingress and
egress stages, whose port-closing flops take ``core_rst_n`` straight from the
pin. With half the period outside, that wire missed by 101 ps at the first
placement of the top, so the core reset is given a quarter of the period
outside (234.4 ps) and the rest inside. The register reset keeps half of its
own period.

Engine ports are registered on both sides. Each engine input has an input
delay of 55% of the period (515.6 ps) and each output an output delay of 55%,
which leaves the engine 45% (421.9 ps, or 393.9 ps after the uncertainty)
from pin to flop and from flop to pin. The top side of each engine port gets
the same 45%, so 10% (93.8 ps) remains for the boundary wire and the clock
offset between the levels. Engine inputs have a minimum input delay of 0 ps,
which the engine meets for hold on its own. The integrator's drivers and
loads are those of the limits (a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load
on every port).

6.5 Margins and other targets
-----------------------------

The remaining targets are given in the following table.

======================= ========================================================================
target                  figure
======================= ========================================================================
setup margin by stage   70 ps after placement, 45 ps after the clock tree, 20 ps after global
                        routing, 0 ps at sign-off
stage correlation       95% of the 1,000 worst endpoints at sign-off no worse than the stage's
                        slack less its margin
static IR drop          2.5% per rail in all, shared as 0.8% in the engine and 1.7% in the top
                        grid, because the drops of the two levels add
macro power             3 mW per window macro, 48 mW per engine, 384 mW for all 128 macros
Vt mix                  SLVT at most 32% of instances at each level
RC correlation          per level, mean path-delay error of global-route estimates against
                        sign-off extraction within 3%, and 95% of the 1,000 worst setup paths
                        within 8%
utilization             52% in the engine
======================= ========================================================================

6.6 Stage margins
-----------------

Each stage of the flow repairs setup to its own margin above the 0 ps of
sign-off, 70 ps after placement, 45 ps after the clock tree and 20 ps after
global routing. A margin covers what the timing of that stage cannot yet
see, and the margins fall as the estimates are replaced step by step. The
allowance for each later step is given in the following table.

============================= =============================================== =========
step still to come            what the earlier timing does not see            allowance
============================= =============================================== =========
clock tree                    the clocks are ideal, so neither the skew of    25 ps
                              the built tree (up to 30 ps at each level) nor
                              the 5% OCV derate on the clock branches that a
                              path's two registers do not share is seen
global routing                placement wires are Steiner estimates with the  25 ps
                              mean RC of M2 to M5, without detours round the
                              macro channels or layer assignment
detailed routing and          the global routes' estimated RC against the     20 ps
sign-off extraction           extracted wires
============================= =============================================== =========

A margin is the sum of the allowances still to come, so it is
25 + 25 + 20 = 70 ps after placement, 25 + 20 = 45 ps after the clock tree,
20 ps after global routing and 0 ps at sign-off. The last allowance is set
against the top's worst endpoint, ``m_axis_tready`` into the egress queue,
whose window is 274 ps (section 6.4). There 20 ps is an error of 7.3% of
the path, inside the 8% that the RC correlation target allows for 95% of
the worst paths. The split of the first 50 ps between the tree and global
routing is an estimate and was not measured step by step.

The margins are checked as the specification states them. The 1,000 worst
endpoints of each stage are timed again at sign-off, and 95% of them must
land no worse than their stage slack less the margin. Every stage's slack
is read against the constraints as sign-off reads them, so the slack after
placement leaves out the setup allowances that the constraints add for the
flow before the tree (described below). The run log's figures after
placement were read with these allowances in the engine from run 23 to 28
and at the top in runs 27 and 28. Read as sign-off reads the constraints,
the engine of run 29 lands 92.4% after placement and misses the target,
and the top lands 97.7%. In the engine the clock tree takes 35 ps at the
median, 10 ps more than its allowance above, and the 76 endpoints that
miss, most of them the window's output data registers, lose about 50 ps
with the tree and 34 ps with global routing. Run 16 of the run log found 99.6%, 99.2% and
100.0% in the engine and 99.3%, 100.0% and 98.6% at the top, after
placement, the clock tree and global routing, with the platform's
estimation RC, which stood about 15% high. With the per-layer RC
of section 8.2 the release run (run 21) found 98.8%, 100.0% and 96.2% at the
top, but only 58.7%, 85.6% and 88.6% in the engine. There the estimate after
global routing is unbiased, so the margins take the spread of the later
steps alone: 4,043 hold buffers added after detailed routing, and the long
last nets into the engine's output registers, which read up to twice the
estimated slew at sign-off.

Three engine settings answer these causes. Before the tree is built, the
engine's setup uncertainty holds 30 ps more in the flow, the median by which
sign-off read the worst endpoints below their placement estimate in a trial
build (run 22). Hold repair before detailed routing keeps 16 ps, the routed
margin of 12 ps and 4 ps for the spread of the global-route estimate, so
that the repair on routed wires finds few endpoints left, and every hold
repair keeps 30 ps of setup slack. Long nets on late paths are routed on M4
to M6 alone. The route-stage margin still missed on long nets through the
macro channels, whose detailed routes jog round their neighbours (run 23),
until the engine's global-route estimates took its own shares of taken
tracks by layer (section 8.2, run 27). Estimated from the kit's extraction
rules (section 8.2), the engine met
every stage margin, but its global-route estimate read the worst paths
3.35% slow on the mean, against the bound of 3%, and the top built on it
missed hold (run 24). With the spread of about 2 points that detailed
routing leaves in the engine, a 20 ps margin after global routing needs an
estimate about 3% slow, so the two targets can only be met together with
a smaller spread. The OCV derate
on the port paths, which count from the mean register arrival, grows with
the top's insertion delay. With the LVT clock tree of run 08, about 800 ps
deep, the top landed only 82.6% after placement and 49.8% after global
routing.

The top's margin after placement rests on its egress outputs, whose hold is
close to 0 ps before routing. The top's registers are clocked about 670 ps
after the clock pin at the slow corner, behind chains of delay buffers that
match the engines' inner clock, one chain for each branch. A port path
shares little of the tree with its reference register, so the 5% derates,
less the credit for the common part, take about 33 ps of it at the slow
corner and about 20 ps at the fast corner. On the layout of run 26 sign-off
read ``m_axis_tdata`` 47 ps below its placement slack at the median, and
the egress registers' clock lay 4 to 10 ps before the mean at the slow
corner. On the top built on the engine of trial t5 (run 26), whose views'
clock paths differ from run 25's by up to 1.5 ps, the hold repair on the
global routes put delay cells on 346 of those outputs, and 232 of them
missed the margin after placement. A top whose registers hang on a trunk
of their own, delayed there to the engines' inner clock (the flow option
``block_trunks``, trial t8 of run 26), did not help: the registers' own
tree is about 460 ps deep, so a port path still shares little of it.

Three top settings answer these causes (run 27). Before the tree, the
egress outputs' setup budget holds 40 ps more in the flow, so that the
repairs on placement count most of what the derates will take. Hold repair
before detailed routing keeps 12 ps, the routed margin of 8 ps and 4 ps for the
spread of the global-route estimate, and leaves 20 ps of setup slack, so
that the repair on routed wires finds few endpoints left: with 5 ps it put
in 177 delay cells after the last estimate in one trial, with 12 ps two or
three.
The scripted change on the routed database lengthens the egress ready paths
to 8 ps of hold where their setup keeps 10 ps at the router, on the cells
of each path and, where none is left, on cells that several of them share.
On a cell that drives one ready path alone it may also spend setup below
10 ps, down to the path's new hold slack, which moves a path with far more
setup than hold to the middle of its window (run 29).
The ready paths' window is narrow: each picosecond of hold costs 3.6 to
4.3 ps of setup on most of their cells that were tried, and flat timing reads their hold 2.4 to
2.8 ps worse than the top alone. With the same settings on the engine of
run 26 the top missed hold on them by 1.7 ps (trial t14 of run 27).

The port budgets count from the clock arrival at one reference register,
the one nearest the mean, which each timing session picks afresh from its
own arrivals. The timer credits a port path with the part of the tree that
its register shares with that reference register, and that part can differ
from one pick to the next. On two trials of run 27 the global-route
estimate picked a reference register whose clock path the egress
registers share nearly to the leaves (a credit of 60 to 67 ps at the slow
corner), and the session on the sign-off extraction one whose path parts
from theirs near the root (19 ps), so the egress outputs read 40 to 48 ps
below their global-route slack and the margin after global routing
missed. The scripted change loads both corners and reads the constraints
before the parasitics, and on the layout of run 27 its register earned the
egress outputs 68 ps of credit, against 20 ps with the register of a
one-corner session (run 28). The change therefore reads every port path
against each corner's own register (run 29), and gives the cells that drive
one egress output alone a faster flavour until each keeps 15 ps of setup at
the slow corner.

The sign-off command's timer is of another release than the flow's. At an
output delay it takes the reference register's clock path late and credits
no common path, where the flow's timer takes it early and credits the
common part, as is usual under on-chip variation. With the same reference
register it read ``m_axis_tdata[424]`` on the layout of run 27 at +64.85 ps
and the flow's timer at +0.09 ps (run 28). The project's flat timing and
the resolved hand-off SDC files read the egress outputs the usual way.

7 Verification
==============

The specification, a Python reference model of the parser, the engine and
the egress merge, and the RTL come in that order. Test streams come from a
standard Snappy library through the project's generator, with hand-built
streams for the corner cases. The engine and the cluster each have a
self-checking testbench, written from the specification by someone other
than the RTL's author. The engine bench's run ``test=copy_latency`` prints
``FIGURE copy_latency_cycles N``, and the cluster bench's run ``test=workload``,
a sustained stream of data-lake pages with the egress always ready, prints
``FIGURE egress_bytes_per_cycle_per_offset X`` and gives the activity for
power. The findings of the design review and the test or run that covers each
are kept in the Rhinoceros-DCMP Design Review Record, and the runs with their
figures in the Rhinoceros-DCMP Run Log.

8 Flow hand-off
===============

8.1 Technology set-up
---------------------

The flow library is handed over with the technology set-up that it reads.
The set-up is not kept in the repository. It is written at build time by
``flow/tech/make_tech.tcl`` from the installed kit into ``build/tech/``, and
it only restricts the kit. Every cell that it names is a kit cell, and the
kit's Liberty, LEF and GDS are referenced or copied unchanged. A pattern that
matches no kit cell, a missing kit file or a table of the extraction rules
that cannot be read stops the generator. The same files serve both levels.
The files that restrict the kit are given in the following table.

====================== ========================================== ===================================
file                   content                                    read by
====================== ========================================== ===================================
``dont_use.txt``       17 patterns of cells that no step may use  every layout stage
``dont_use_synth.txt`` the same 17, and the scan flops and every  synthesis
                       SLVT cell
``cts_cells.txt``      SLVT buffers ``BUFx5``, ``BUFx6f``,        the clock tree
                       ``BUFx8``, ``BUFx10`` and inverters
                       ``INVx3`` to ``INVx6``
``hold_cells.txt``     the kit's delay cells ``HB1xp67`` to       hold repair
                       ``HB4xp67``, RVT
``layer_rc.tcl``       resistance and capacitance per um of each  synthesis, every layout stage, and
                       layer, via resistance, and the layers that the estimate side of the RC
                       stand for wires before routing             correlation
====================== ========================================== ===================================

The other files list the kit's Liberty of each corner with the SRAM view
(``lib_slow.txt``, ``lib_typical.txt``, ``lib_fast.txt``), its LEF and GDS
(``lef.txt``, ``gds.txt``) and the threshold flavours (``vt.txt``), and
``tech.mk`` gives the same lists to make.

The don't-use list takes out cells that the design must not contain. They
are the flop without a scan twin (``DFFHQx4``), falling-edge flops and scan
flops, the flop with asynchronous set and reset, latches (the scan lockup
latches are placed by name), clock gates other than the ``ICGx1`` that the
wrapper names, cells of drive below 0.5 (``xp33``, ``xp25`` and ``xp2``),
whose edges are slow at the slow corner, and the ``x1p5`` two-input cells
that the kit's platform settings bar for routing congestion. Synthesis also
leaves out the scan flops, which replace the flops one for one after the
floorplan, and every SLVT cell, so that only timing repair adds SLVT cells
and their share stays under 32%.

The clock tree cells are the middle third of the kit's drive strengths of
each kind, among the SLVT buffers and inverters that are not on the
don't-use list. SLVT is taken because the OCV derate on the top's insertion
delay closes the window of ``m_axis_tready`` (run 11 of the run log).

Hold repair uses the kit's delay cells in the slowest flavour that is read,
which gives the most delay for each cell. They serve hold repair alone,
every other repair uses the other buffers, and a delay cell of another
flavour is barred from both.

8.2 Per-layer RC
----------------

``layer_rc.tcl`` gives the resistance and capacitance that synthesis,
placement, the clock tree and global routing use to estimate wires. It is
derived from the kit's extraction rules, the same rules that the sign-off
extraction reads, at the width and track spacing that the router uses on
each layer. The width is the technology LEF's ``WIDTH`` and the spacing its
``PITCH`` less ``WIDTH``. The resistance is the rules' ``RESOVER 0`` figure,
which holds one resistance for each layer at its minimum width. A fit of the
extracted resistance of 38,913 routed engine nets against their length on
each layer gave the same figures within 0.1%.

The capacitance is that of a wire between the layers below and above it
(``OVER n-1 UNDER n+1``, and ``UNDER 2`` for M1). Alone, the wire has the
ground capacitance that the rules give at their widest spacing. With both
neighbouring tracks taken, it has twice the coupling at the track spacing
and the ground capacitance there. Each neighbouring track is counted as
taken with a share s, so the estimate is the capacitance alone plus s times
the step to both tracks taken. The share is 0.55. It was fitted on the
engine's routed layouts of the trial builds of run 20 of the run log, where
it put the global-route estimate within 1% of the sign-off extraction, and
it is measured on the top. Spacings between two rows of a table are
interpolated linearly. The rules give picofarad per um, and the table is
written in femtofarad per um.

The generated values are given in the following table, in femtofarad per um
for capacitance and kilohm per um for resistance.

===== ======== ======== ========= ======== ======= =========== =========== ==========
layer width    spacing  coupling  ground   alone   both taken  capacitance resistance
===== ======== ======== ========= ======== ======= =========== =========== ==========
M1    0.018 um 0.018 um 0.0879    0.0330   0.0606  0.2088      0.14213     0.031287
M2    0.018 um 0.018 um 0.0813    0.0332   0.0683  0.1958      0.13839     0.0297125
M3    0.018 um 0.018 um 0.0813    0.0392   0.0676  0.2018      0.14138     0.031287
M4    0.024 um 0.024 um 0.0929    0.0384   0.0788  0.2242      0.15881     0.0180365
M5    0.024 um 0.024 um 0.0953    0.0360   0.0760  0.2266      0.15889     0.0189934
M6    0.032 um 0.032 um 0.0905    0.0355   0.0716  0.2165      0.15130     0.0118795
M7    0.032 um 0.032 um 0.1051    0.0281   0.0758  0.2383      0.16516     0.0125095
===== ======== ======== ========= ======== ======= =========== =========== ==========

M8 and M9 carry power only and get a resistance alone (0.00844656 and
0.00889465 kilohm per um). The via resistances keep the platform's values.

Before routing, neither the detours nor the neighbours of a wire are known.
Signal wires then take the mean of M2 to M5 with both tracks taken,
0.212 fF and 0.0245 kilohm per um, so that the repairs before routing keep
room for both. With one neighbour before routing as well, the trial engine
came out of routing with +6.6 ps of setup at sign-off, four pins over the
slew limit, and a timing view whose minimum period lay 3.5 ps above the
clock's. Clock wires take the mean of M4 and M5 before the tree, and from
the tree on each level's clock wires are estimated on its own clock layer
(M5 in the engine, M7 at the top).

The table replaced the platform's estimation table, whose capacitance stood
about 15% above the sign-off extraction on the layouts of run 18. The
correlation of both levels' final layouts is given in run 21 of the run log.

A level can also give its own share for each layer (the setting
``routed_track_shares``), which the set-up's ``set_track_shares`` turns into
capacitance by the same terms. ``make measure-shares-LEVEL`` fits them on a
routed layout: it writes the global-route length of every net on each layer
and fits the capacitance per um of each layer to the nets' sign-off
extraction by least squares, over the nets longer than 5 um. The fits on the
layouts of run 24 are given in the following table (run 25).

===== ===================== =====================
layer engine share          top share
===== ===================== =====================
M2    0.83                  0.71
M3    0.58                  0.61
M4    0.66                  0.52
M5    0.57                  0.51
M6    0.67                  0.61
M7    not routed            0.50
===== ===================== =====================

With the one share, the engine's global-route estimate reads nets longer
than 50 um about 7% below their extraction, and the top's stays within 3%
up to 100 um. The engine's long nets run in the macro channels beside each
other and jog between tracks. A level's own shares serve the estimates
from the global routes alone, since they were fitted on global-route
lengths by layer. Placement, the clock tree and the repairs before global
routing keep the values above. In run 25 the shares also set the clock
wires' estimate before the tree, and an engine built with them came out
with another tree: it met the stage margin after global routing but missed
the one after the tree, and the top built on it missed hold. Built with the
shares on its global routes alone (run 26), the engine kept its placement
and tree, met every stage margin (99.4%, 98.1% and 98.5%) and read the
worst paths +2.85% slow. The top built on that engine met setup and hold
but missed its own stage margin after placement (73.6%) and its RC mean
(+3.15%), for the reasons given in section 6.6. With the top settings of
section 6.6 the top met both on that engine (run 27), and the engine's
global-route estimates have used its shares since then. The top keeps the
one share: with its own (trial t6 of run 26) it missed hold and its
margins.

A level can instead estimate its wires from the extraction rules themselves
(the setting ``estimate_from_rules``): the kit's rules on the placement,
and on the global routes a copy that the set-up writes with every
resistance and capacitance times ``route_rules_scale`` (1 at present). The
router then forecasts the extraction of each wire from its layer, width
and neighbours. Neither level uses it. On the engine it met the stage
margins of section 6.6 but read the worst paths 3.35% slow, and a copy at
0.98 read them 2.16% slow but missed the margins (run 24).

8.3 Hand-off
------------

The flow library (``flow/``) is handed over with the set-up generator, the
stage margins of section 6.6, and the correlation and margin records of the
run log (runs 08, 16, 18, 20, 21, 24 and 25), together with both levels' databases and GDS.
The views, and where make writes them, are given in section 10 of the
Rhinoceros-DCMP Cluster Integration Notes.
