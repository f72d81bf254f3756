=================================================
Rhinoceros-DCMP Cluster Interface Specification
=================================================

1 Design
========

The cluster ``dcmp_cluster`` decompresses Snappy framing-format streams. Each
ingress packet on the 512-bit AXI4-Stream ingress is one stream. A chunk
parser hands every compressed or uncompressed chunk whole to one of eight
decompression engines (``dcmp_engine``), and the engines' 64-byte beats are
merged onto the 512-bit AXI4-Stream egress. Every egress beat carries the
number of its engine in ``m_axis_tid`` and the chunk's sequence number in
``m_axis_tuser``, and the last beat of a chunk also carries its status. An
AXI4-Lite slave holds control, status and counters.

This document gives everything that can be seen at the ports and registers of
both levels. The engine is hardened separately and has its own testbench, so
its ports and the distribution protocol that drives them are specified here
as well. Engine e sits in column e mod 4 and row e / 4.

Both streams follow the AXI4-Stream valid and ready handshake, and the
register slave follows AXI4-Lite. Only the rules that these protocols leave
to the design are given below.

2 Cluster ports
===============

The cluster's ports are listed in the following table. Every port belongs to
one clock.

=================== ===== ===== ========= =====================================================
port                dir   width clock     description
=================== ===== ===== ========= =====================================================
core_clk            in    1               core clock, 937.5 ps
csr_clk             in    1               register clock, 1,875 ps, edges aligned with core_clk
core_rst_n          in    1     core_clk  core reset, active low, synchronous
csr_rst_n           in    1     csr_clk   register reset, active low, synchronous
s_axis_tdata        in    512   core_clk  byte i in bits 8i+7:8i, byte 0 first in the stream
s_axis_tkeep        in    64    core_clk  contiguous from bit 0
s_axis_tlast        in    1     core_clk  last beat of a packet, which ends the stream
s_axis_tvalid       in    1     core_clk
s_axis_tready       out   1     core_clk
m_axis_tdata        out   512   core_clk  byte i in bits 8i+7:8i
m_axis_tkeep        out   64    core_clk  contiguous from bit 0
m_axis_tlast        out   1     core_clk  last beat of a chunk
m_axis_tvalid       out   1     core_clk
m_axis_tready       in    1     core_clk  reaches only the egress queue's read pointer and count
m_axis_tid          out   3     core_clk  engine number
m_axis_tuser        out   19    core_clk  sequence number and status (section 5)
s_axil_awaddr       in    8     csr_clk   byte address, bits 1:0 ignored
s_axil_awvalid      in    1     csr_clk
s_axil_awready      out   1     csr_clk
s_axil_wdata        in    32    csr_clk
s_axil_wstrb        in    4     csr_clk   byte lane enables
s_axil_wvalid       in    1     csr_clk
s_axil_wready       out   1     csr_clk
s_axil_bresp        out   2     csr_clk   OKAY (0) or SLVERR (2)
s_axil_bvalid       out   1     csr_clk
s_axil_bready       in    1     csr_clk
s_axil_araddr       in    8     csr_clk   byte address, bits 1:0 ignored
s_axil_arvalid      in    1     csr_clk
s_axil_arready      out   1     csr_clk
s_axil_rdata        out   32    csr_clk
s_axil_rresp        out   2     csr_clk   OKAY (0) or SLVERR (2)
s_axil_rvalid       out   1     csr_clk
s_axil_rready       in    1     csr_clk
scan_en             in    1               scan shift enable, held low in functional mode
scan_in             in    68              bits 3:0 the top's chains, bit 4+8e+k chain k of engine e
scan_out            out   68              same order, low in the RTL until the chains are stitched
=================== ===== ===== ========= =====================================================

No path runs from an input to an output without passing a flop.
``s_axis_tready``, ``m_axis_tvalid`` and every ``s_axil_*`` output come
straight from a flop. ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
``m_axis_tid`` and ``m_axis_tuser`` come from a 2:1 select between the two
entries of the egress queue. The select is steered by 16 copies of the
queue's read pointer, each of which drives 38 of the 599 bits, so these
outputs follow the clock edge through one multiplexer.

3 Clocks
========

``core_clk`` runs at 1.0667 GHz (937.5 ps) and clocks all logic except the
register slave. ``csr_clk`` runs at 533 MHz (1,875 ps), comes from the same
source, and every rising edge of ``csr_clk`` is a rising edge of
``core_clk``. Paths between the two clocks are synchronous and carry no
synchronizer. The engines use ``core_clk`` only. In the scan shift mode both
clocks run at 100 MHz with ``scan_en`` high, and the functional behaviour
below does not apply.

4 Ingress and framing format
============================

4.1 Beats
---------

A packet is the sequence of beats up to and including the one with
``s_axis_tlast`` high. Its bytes, taken in order from every beat, form one
framing-format stream. ``s_axis_tkeep`` is contiguous from bit 0, only the
last beat of a packet may be partial, and a beat with ``s_axis_tkeep`` all low
is allowed only with ``s_axis_tlast`` high. Such a beat carries no bytes, and
a packet made of it alone is ignored. Other ``tkeep`` patterns are not
allowed and give undefined results.

``s_axis_tready`` is low while ``CTRL.ENABLE`` is clear, while the core logic
is in reset (section 9), and whenever the parser cannot take more bytes. The
parser needs no stream identifier at the start of a packet.

4.2 Chunk types
---------------

Every chunk is a 4-byte header (a type byte, then a 24-bit little-endian
length) followed by ``length`` bytes. The parser handles each type as the
following table gives.

=========== ==================== ================================================================
type        name                 handling
=========== ==================== ================================================================
0x00        compressed           next sequence number, whole chunk to one engine
0x01        uncompressed         next sequence number, whole chunk to one engine
0x02..0x7f  reserved unskippable parse error
0x80..0xfd  reserved skippable   dropped, content not checked
0xfe        padding              dropped, content not checked
0xff        stream identifier    dropped, content not checked
=========== ==================== ================================================================

A data chunk (type 0x00 or 0x01) starts with the stored masked CRC-32C of its
uncompressed data in 4 little-endian bytes, and the rest is its payload of
P = length - 4 bytes. A data chunk with a length below 4 is a malformed header
and a parse error. The sequence number is 16 bits wide, starts at 0 after core
reset, and increases by one for every descriptor sent to an engine, wrapping
at 65,536. A chunk that ends in a parse error gets no sequence number.

4.3 Parse errors and truncated packets
--------------------------------------

On a parse error ``ERROR.PARSE`` is set, ``ERRORS`` counts one, and the rest of
the packet is dropped. Parsing starts again with the first byte of the next
packet, and no egress beat is produced for the error. When a packet ends
before a chunk does, the outcome depends on where it ends, as the following
table gives.

=============================================== ===========================================
packet ends inside                              outcome
=============================================== ===========================================
a header                                        parse error
the 4 CRC bytes of a data chunk                 parse error
the body of a skipped chunk                     parse error
the payload of a data chunk                     abort beat to its engine, which ends the
                                                chunk with a format error (section 7.3)
=============================================== ===========================================

A packet that ends after the last byte of one field of a chunk and before
the next field of the same chunk ends inside that next field. A packet that
ends exactly at the end of a chunk ends normally. The chunk lengths in the
headers are never checked against the packet length in any other way.

5 Egress
========

5.1 Beats of a chunk
--------------------

Each data chunk gives one group of egress beats, all with the same
``m_axis_tid`` and sequence number. The chunk's uncompressed bytes go in
order, 64 to a beat, with ``m_axis_tkeep`` contiguous from bit 0. Every beat
but the last is full. The last beat has ``m_axis_tlast`` high and carries the
status. A chunk that emits no bytes sends exactly one beat, with
``m_axis_tkeep`` all low and ``m_axis_tlast`` high.

The fields of ``m_axis_tuser`` are given in the following table.

====== ================= ==========================================================
bits   field             meaning
====== ================= ==========================================================
15:0   sequence          the chunk's sequence number, on every beat
16     CRC error         masked CRC-32C of the emitted bytes differs from the stored one
17     format error      the chunk is malformed or was cut short (section 7.3)
18     staging overrun   the chunk exceeded the staging bound (section 7.4)
====== ================= ==========================================================

Bits 18:16 are 0 on every beat but the last. At most one of them is set. The
CRC is checked only on a chunk that ends without a format error or an
overrun. The masked CRC-32C is the one of the Snappy framing format
description, ((c >> 15) | (c << 17)) + 0xa282ead8 on 32 bits, where c is the
CRC-32C (Castagnoli) of the uncompressed bytes.

5.2 Bytes emitted before an error
---------------------------------

A chunk whose end is found with its last byte (a good chunk, a CRC error, or
a compressed chunk whose elements end at the payload end short of its
preamble) puts ``m_axis_tlast`` on the beat that holds its last byte. With
every other error no byte of the failing element is sent. The chunk then
emits all bytes of the complete elements before the failing element, and the
status goes on the beat holding the last of them if that beat is partial, or
on one added beat with ``m_axis_tkeep`` all low if they fill whole beats or
there are none. After an abort beat the number of bytes emitted is free. They
are a prefix of the output of the payload bytes that reached the engine,
including the received part of a literal that the abort cut, and the status
beat follows the same rule.

5.3 Order
---------

Beats of one chunk leave in order, and the chunks of one engine leave in the
order in which the engine took them. Beats of different engines may
interleave at any beat, and the order between chunks of different engines is
free, so the consumer sorts by ``m_axis_tid`` and the sequence number. The
egress merge serves every waiting engine, so no engine is held back
indefinitely while ``m_axis_tready`` is high.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide on ``csr_clk``. The map is given in the
following table. Reserved bits read 0 and ignore writes.

======= ================== ====== =========== ==================================================
offset  name               access reset       fields
======= ================== ====== =========== ==================================================
0x00    CTRL               rw     0x0000FF03  [0] ENABLE, [1] STAGING, [15:8] ENGINE_EN
0x04    STATUS             ro     0x00000000  [7:0] ENGINE_BUSY, [8] PARSER_BUSY
0x08    ERROR              rw1c   0x00000000  [0] PARSE, [1] CHUNK
0x0C    CHUNKS             ro     0x00000000  last beats that left the egress
0x10    BYTES_IN           ro     0x00000000  ingress bytes accepted
0x14    BYTES_OUT          ro     0x00000000  egress bytes accepted
0x18    ERRORS             ro     0x00000000  parse errors plus last beats with a status bit
0x20+4e ENGINE_STATUS[e]   ro     0x00000000  [0] BUSY, [3:1] LAST_STATUS, [31:16] LAST_SEQUENCE
======= ================== ====== =========== ==================================================

The fields are defined in the following table.

====================== ===================================================================
field                  meaning
====================== ===================================================================
CTRL.ENABLE            the parser takes ingress, and while it is clear ``s_axis_tready``
                       is low and the parser keeps its place in the packet
CTRL.STAGING           staging enable for chunks whose descriptor is sent from now on
CTRL.ENGINE_EN[e]      engine e may take new chunks, and a chunk in progress always completes
STATUS.ENGINE_BUSY[e]  engine e holds a chunk, from its descriptor until its last beat
                       leaves the engine
STATUS.PARSER_BUSY     the parser is inside a packet, from the acceptance of its first beat
                       until it has finished with its last beat
ERROR.PARSE            sticky, set by every parse error
ERROR.CHUNK            sticky, set by every last beat with a status bit that leaves the egress
CHUNKS                 counts last beats accepted at the egress, 32 bits, wrapping
BYTES_IN               adds the number of ``s_axis_tkeep`` bits set on every accepted beat
BYTES_OUT              adds the number of ``m_axis_tkeep`` bits set on every accepted beat
ERRORS                 counts parse errors and last beats with a status bit accepted at the egress
ENGINE_STATUS[e].BUSY  same as STATUS.ENGINE_BUSY[e]
LAST_STATUS            ``m_axis_tuser[18:16]`` of the last beat of engine e's latest chunk to
                       leave the egress
LAST_SEQUENCE          the sequence number of that chunk
====================== ===================================================================

``CTRL`` lives on ``csr_clk``. All other registers live on ``core_clk``,
because they count core events, and are read over the synchronous path
between the clocks. The counters are cleared only by core reset. The
``ERROR`` bits are cleared by core reset and by a write of 1 (section 8.1).

6.2 Access rules
----------------

The rules of the register slave are given in the following table.

================================== ===============================================================
case                               rule
================================== ===============================================================
write                              taken when ``awvalid`` and ``wvalid`` are both high, and
                                   ``awready`` and ``wready`` rise together for one cycle
read                               ``arready`` rises for one cycle
response                           ``bvalid`` or ``rvalid`` no later than 4 ``csr_clk`` cycles after
                                   the address handshake, held until ``bready`` or ``rready``
outstanding                        one transaction at a time, so no address is taken before the
                                   previous response handshake
write strobes                      a byte lane with its ``wstrb`` bit low keeps its value, and
                                   clears nothing in ``ERROR``
read-only register written         write ignored, OKAY
offset not in the map              read returns 0 with SLVERR, write ignored with SLVERR
================================== ===============================================================

Register values seen from the ports follow the timing in the following
table, so that a testbench can check a read taken during traffic.

============================================= =============================================
event                                         seen in the register
============================================= =============================================
CTRL write                                    in the core logic and at every engine's
                                              ``cfg_enable`` no later than 8 ``core_clk``
                                              cycles after ``bvalid`` rises, and
                                              ``s_axis_tready`` follows ``CTRL.ENABLE``
                                              within the same 8 cycles
beat accepted at the ingress or the egress    counted, and ``ENGINE_STATUS`` updated for a
                                              last beat, no later than 4 ``core_clk``
                                              cycles after its handshake
packet accepted at the ingress, with          ``PARSER_BUSY`` set from 2 ``core_clk``
``CTRL.ENABLE`` set                           cycles after the handshake of its first beat,
                                              and clear no later than 256 cycles after its
                                              port end unless a later packet's first beat
                                              has been accepted
parse error, with ``CTRL.ENABLE`` set         recorded no later than 2 ``core_clk`` cycles
                                              after the parser reaches the offending byte,
                                              before the first egress beat of any chunk of
                                              a later packet, and no later than 256 cycles
                                              after the port end of its packet
chunk in engine e                             ``ENGINE_BUSY[e]`` rises before the chunk's
                                              first beat is valid at the egress, and falls
                                              no later than 1 ``core_clk`` cycle after the
                                              handshake of its last beat there
read                                          returns the value that the register held in one
                                              ``core_clk`` cycle between the address handshake
                                              and ``rvalid``
============================================= =============================================

The port end of a packet is the handshake of its last beat, or, if that is
later, the egress handshake of the last beat of the last data chunk ahead of
the packet's end or parse error, in this packet or an earlier one. An engine
sends that beat only after it has received all of the chunk's beats, and the
ingress holds at most 256 bytes that the parser has not read. After the port
end the parser therefore reads the rest of the packet without waiting, at 5
bytes in 4 cycles or faster.

The last beat of a chunk that carries a status bit records its error at an
exact edge. When its egress handshake is at the ``core_clk`` edge that ends
cycle t, the error is recorded in ``ERROR.CHUNK`` at the edge that ends
cycle t + 2. A write of 1 to ``ERROR.CHUNK`` clears the bit at the
clear edge, which ends the first ``core_clk`` cycle in which
``s_axil_bvalid`` is high, and an error recorded at that edge leaves the bit
set. The outcome of such a write is therefore fixed by the handshake of the
last beat, as the following table gives, where cycle B is the first
``core_clk`` cycle in which ``s_axil_bvalid`` is high.

=============================================== ===============================
egress handshake of the last beat at the end of ``ERROR.CHUNK`` after the write
=============================================== ===============================
cycle B - 3 or earlier                          cleared
cycle B - 2 or later                            set
=============================================== ===============================

The recording delay of 2 cycles is within the bound of 4 cycles that the
register timing table gives for a beat accepted at the egress. Parse errors
keep the bound of that table, because the cycle in which the parser reaches
the offending byte is not seen at the ports.

7 Engine
========

7.1 Engine ports
----------------

The engine's ports are listed in the following table. ``PARSE_WIDTH`` is 8 or
16, and 8 by default.

=========== ===== ===== =====================================================================
port        dir   width description
=========== ===== ===== =====================================================================
core_clk    in    1     the only clock
core_rst_n  in    1     reset from the top's column reset register, pipelined twice more inside
in_valid    in    1     a beat for this engine
in_desc     in    1     with ``in_valid``, the beat is a descriptor
in_abort    in    1     with ``in_valid``, the chunk was cut short (no data)
in_data     in    512   descriptor fields or payload bytes
in_credit   out   1     pulse, one more data or abort beat may be sent
in_free     out   1     pulse, the engine can take a new descriptor
out_valid   out   1
out_ready   in    1     from the merge node, registered there
out_data    out   512   byte i in bits 8i+7:8i
out_keep    out   64    contiguous from bit 0
out_last    out   1     last beat of a chunk
out_user    out   19    same fields as ``m_axis_tuser``
cfg_enable  in    1     ``CTRL.ENGINE_EN[e]`` and ``CTRL.ENABLE``
sts_busy    out   1     the engine holds a chunk
scan_en     in    1
scan_in     in    8
scan_out    out   8     low in the RTL
=========== ===== ===== =====================================================================

Every output but ``scan_out`` comes straight from a flop, and no path runs
from an input to an output without passing a flop. ``core_rst_n`` goes
straight into the first flop of the engine's reset pipeline, and ``in_data``
straight into the port register, whose clock is gated by ``in_valid``. The
other inputs pass gates before some or all of the flops and clock gates they
reach, as the following table gives. A data beat at the pins is ``in_valid``
high with ``in_desc`` and ``in_abort`` low.

=========== ============================ ==============================================================
input       flops reached directly       logic ahead of the other flops and clock gates it reaches
=========== ============================ ==============================================================
in_valid    port register valid, behind  the enable of the port register's clock gate (``in_valid``
            its synchronous reset        or the reset), and the data-beat decode, which loads the
                                         staging line address and, while beats remain to be
                                         staged, sets the staging write valid and steps the next
                                         line address and the count of beats still to stage
in_desc     port register                the data-beat decode
in_abort    port register                the data-beat decode
cfg_enable  none                         an AND with the free-pending flag and ``sts_busy`` low, into
                                         ``in_free`` and the free-pending flag
out_ready   none                         an OR with ``out_valid`` low, then the packer's beat load,
                                         into ``out_valid``, the enable of the output register's
                                         clock gate, the packer's beat count, beat group and final
                                         flag, and the line slots' moved flags, and an AND with
                                         ``out_valid`` and ``out_last`` into the chunk-done flag
scan_en     none                         the test enable of every clock gate
scan_in     none                         not connected in the RTL
=========== ============================ ==============================================================

The ``out_`` port carries exactly the beats of section 5 for this engine's
chunks, with the valid and ready handshake. ``sts_busy`` rises no later than 2
cycles after a descriptor is at the ``in_`` pins and falls no later than 2
cycles after the handshake of the chunk's last beat.

7.2 Distribution protocol
-------------------------

The parser sends each chunk as a descriptor beat, then its data beats, with an
abort beat in place of the missing data beats when the packet was cut. The
beat kinds are given in the following table. ``in_desc`` and ``in_abort``
are never high together.

=============== ============================= ==============================================
beat            signals                       content
=============== ============================= ==============================================
descriptor      ``in_valid``, ``in_desc``     chunk fields (next table)
data            ``in_valid`` alone            payload bytes, byte 0 of the beat in bits 7:0
abort           ``in_valid``, ``in_abort``    none
=============== ============================= ==============================================

The descriptor fields are given in the following table.

========= ================= =====================================================================
bits      field             content
========= ================= =====================================================================
7:0       type              0x00 compressed or 0x01 uncompressed
31:8      length            the header's length, including the 4 CRC bytes
47:32     sequence          the chunk's sequence number
79:48     stored CRC        the masked CRC-32C from the 4 bytes after the header, little endian
80        staging enable    ``CTRL.STAGING`` as the parser saw it when it sent the descriptor
511:81    reserved          0, ignored by the engine
========= ================= =====================================================================

The payload of P bytes goes in B = ceil(P / 64) data beats, packed from
payload byte 0. Every data beat is full but the last, and bytes past the
payload end in the last beat are ignored by the engine. A chunk with P = 0
has no data beats. An abort beat follows k full data beats, with
0 <= k <= B - 1, and ends the chunk's beats.

The parser keeps a free flag and a credit counter for each engine. The rules
are as follows.

* After its reset ends, and after each chunk once its last beat has been
  accepted on ``out_``, the engine pulses ``in_free`` once, no later than 4
  cycles after the first cycle in which it is idle and ``cfg_enable`` is high.
  It gives no ``in_free`` in a cycle that follows a cycle with ``cfg_enable``
  low.
* ``in_free`` sets the free flag. The parser sends a descriptor only to an
  engine whose free flag and enable are set, and then clears both the free
  flag and the credit counter. It picks the lowest-numbered such engine.
* A descriptor needs no credit. Each data or abort beat takes one credit.
* The engine pulses ``in_credit`` at most once a cycle and never more often
  than the chunk has data beats. It gives no ``in_credit`` between an
  ``in_free`` pulse and the next descriptor.
* For a chunk with staging enable set, the engine returns a credit for every
  beat that it has room for in the staging region and the tail buffer, one a
  cycle from the descriptor on, so the chunk arrives at 64 bytes a cycle.
  Otherwise it returns credits as its two-entry input buffer drains.
* The engine takes a descriptor whenever one arrives after its ``in_free``
  pulse, even if ``cfg_enable`` has fallen since.

The bus is registered once per column, and ``in_credit`` and ``in_free``
return through one register per column. The protocol holds for any latency,
the same on both paths. A beat sent without a credit, or a descriptor sent
without a free flag, gives undefined results.

7.3 Decoding and format errors
------------------------------

An uncompressed chunk decodes as one literal of its whole payload. A
compressed chunk starts with its preamble, a varint of up to 5 bytes giving
the uncompressed length, followed by elements (literals and copies) as in the
Snappy format description. Each element is checked when it is issued, in
stream order. The first failing check ends the chunk. The engine then stops
producing bytes, takes and discards the rest of the chunk's beats, and sends
the last beat with the status.

The format errors are listed in the following table. When a format error and
a staging overrun fall on the same element, the format error is reported.

============================================================= ================================
condition                                                     chunk type
============================================================= ================================
payload above 65,536 bytes                                    uncompressed
preamble cut by the payload end, over 5 bytes, or over 65,536 compressed
tag or literal that runs past the payload end                 compressed
copy offset 0, or above the bytes produced so far             compressed
element whose output would take the total past the preamble   compressed
elements ending at the payload end short of the preamble      compressed
abort beat                                                    both
============================================================= ================================

The first two errors are found before any output. An abort beat after another
error only ends the drain, and the first error's status is kept. A compressed
chunk whose payload is a preamble of 0 alone, and an uncompressed chunk with
P = 0, are empty chunks. Their single beat still carries a CRC error if the
stored CRC is not the masked CRC-32C of no bytes (0xa282ead8).

7.4 Staging and the staging overrun
-----------------------------------

With the staging enable of its descriptor set, a chunk is taken at the
ingress rate. Its last min(P, 1,024) payload bytes go to a tail buffer of
flops, and the first S = P - 1,024 bytes, when S is positive, are staged in
the window. Only the first Ss = min(S, 65,536) of them are staged. Staged
byte j is held at window address W0 + j, with
W0 = 65,536 - 64 * ceil(Ss / 64), so the staged region ends at the window's
last byte, rounded to whole beats. The bytes from Ss to P - 1,024, present
only when S > 65,536, are taken at the decode rate and then the tail follows.
Output is written from window address 0 upward. The whole staged range is
reserved when the descriptor is taken, so the outcome never depends on when
the beats arrive. When P <= 1,024 nothing is staged and no overrun can occur.

The engine ends the chunk with a staging overrun when the following holds at
the issue of an element whose first byte lies at payload offset a < Ss::

    dst + n > 16 * floor((W0 + q) / 16)

where dst is the number of bytes produced before the element, n is the
element's output length, and q is the payload offset just after the element's
own input (its tag, and for a literal also its data bytes). The element
produces no byte. In words, no element may write into the 16-byte line that
holds the next staged byte still to be parsed. An uncompressed chunk never
overruns.

Up to 63 bytes of the tail's 1,024 are lost to placing the staged region on
whole beats, and up to 15 to the line, so the rule leaves room for
1,024 - 63 - 15 = 946 bytes. A chunk in which, after every element, the
input still to come exceeds the output still to come by at most 946 bytes
never overruns. A chunk past
that can overrun, depending on its alignment, and decodes exactly when it is
resubmitted with staging off. With the staging enable clear, the engine takes
its input at the decode rate, and no chunk can overrun.

7.5 Copy latency
----------------

The copy latency is the number of cycles from cycle 0, in which the data beat
that completes a copy's tag is at the ``in_`` pins with ``in_valid`` high, to
the cycle in which the copy's first output byte is at the ``out_`` pins with
``out_valid`` high. It is at most 13 cycles under these conditions:

* the chunk's staging enable is clear,
* the copy's source bytes were produced by earlier elements of the chunk,
* the engine has finished every earlier element when the beat is sent, which
  a testbench ensures by waiting 32 cycles after the previous beat plus one
  cycle for every ``PARSE_WIDTH`` bytes of earlier output,
* no other chunk is in the engine, and ``out_ready`` is high throughout,
* the engine holds a credit for the beat, so it is taken at once,
* the copy is at most ``PARSE_WIDTH`` bytes long and ends the chunk, so no
  byte waits for later input to fill its beat.

Later slices of a longer copy follow at one slice a cycle. The engine bench's
run ``test=copy_latency`` prints the largest latency over copies of 4 bytes and
of ``PARSE_WIDTH`` bytes, at source offsets inside one window line and across
two, as ``FIGURE copy_latency_cycles N``.
7.6 Cycle counts
----------------

The engine fixes the number of cycles between several of its port events.
These counts are exact, so a testbench can check them cycle by cycle. They
are given for ``PARSE_WIDTH`` 8. At ``PARSE_WIDTH`` 16 only the rows that do
not depend on the width hold, which are all but the row of a chunk of one
literal and that of a 64-byte copy. The counts hold under these conditions:

* no other chunk is in the engine, and ``cfg_enable`` is high,
* ``out_ready`` is high throughout,
* every data beat is at the ``in_`` pins in the cycle after the ``in_credit``
  pulse that allows it.

A count is the difference between the cycle numbers of two port events,
counted as in section 7.5. A beat's event is its handshake on ``out_``, and
a pulse's event is the cycle in which it is high. The counts are given in
the following table.

================================================ ========================================== ==========================
from                                             to                                         cycles
================================================ ========================================== ==========================
descriptor at the ``in_`` pins                   ``sts_busy`` high                          2
descriptor at the ``in_`` pins                   first ``in_credit`` pulse                  5
descriptor at the ``in_`` pins, staging enable   ``in_credit`` pulse k of the chunk         5 + k, for k = 0 to
set, P <= 66,560                                                                            B - 1
handshake of the chunk's last beat               ``sts_busy`` low                           2
handshake of the chunk's last beat               ``in_free`` pulse                          3
first data beat at the ``in_`` pins, chunk of    beat j of the chunk on ``out_``            D + ceil(q / 8), and at
one literal                                                                                 least one cycle after
                                                                                            beat j - 1
data beat that completes a copy tag              first byte of the copy on ``out_``         10
data beat that completes a copy tag              last byte of a 64-byte copy on ``out_``    17
data beat that completes a failing copy tag      status beat on ``out_``                    10, or 11 for offset 0
                                                                                            behind literal bytes
================================================ ========================================== ==========================

A chunk of one literal is an uncompressed chunk, or a compressed chunk whose
only element is a literal. For its beat j, q is the payload offset just past
the input byte that gives the beat's last output byte, that is
q = h + min(64 * (j + 1), n), where n is the chunk's output length and h is
the number of payload bytes ahead of the literal data (0 for an uncompressed
chunk, the preamble and the tag for a compressed one). D is 9. D is 15 when
the chunk has staged bytes, that is with its staging enable set and P above
1,024, because those bytes are read back from the window first.

A literal is parsed at ``PARSE_WIDTH`` payload bytes a cycle, one parse
window a cycle. At ``PARSE_WIDTH`` 8 the full beats of a long literal
therefore leave exactly 8 cycles apart, with or without staging.

The copy rows hold under the conditions of section 7.5 for a copy whose tag
opens a data beat. The 64-byte copy starts at a source offset of 64 and
follows a literal, so that its tag opens a data beat. Its later slices follow
at one a cycle, 64 / 8 - 1 = 7 cycles after the first.

A parse window is the ``PARSE_WIDTH`` payload bytes from a multiple of
``PARSE_WIDTH``. Within one window, a copy takes output lanes in the slice of
the literal bytes before it only when its offset is above their number.
Otherwise the copy starts with the next slice, one cycle later. A copy of
offset 0 after literal bytes in its window is therefore found to fail one
cycle later than a copy whose offset is past the bytes produced. The status
row holds when the status goes on the partial beat that holds the bytes
before the copy, so that no full beat waits ahead of it.

The engine's share of the turnaround between back-to-back chunks follows
from these rows. With a parser that sends each descriptor in the cycle after
``in_free``, the first beat of a chunk of one literal leaves
3 + 1 + 5 + 1 + D + ceil(q / 8) cycles after the last beat of the chunk before.
For a 64-byte uncompressed chunk this is 27 cycles.


8 Requests that meet on one resource
====================================

Wherever two requests can meet on one address or resource, the design gives
a fixed outcome or leaves the order free, as the following sections give. A
testbench must accept every outcome that is given as free.

8.1 Registers
-------------

``CTRL`` is written only through the register slave, so a write never meets a
hardware update of ``CTRL``. ``STATUS``, ``ENGINE_STATUS`` and the four
counters are updated only by the core logic, and a write to them changes
nothing. The counters have no clear other than core reset. ``ERROR`` is the
only register that both a write and the core logic change.

A write of 1 to an ``ERROR`` bit, with ``s_axil_wstrb[0]`` high, clears the bit
at one ``core_clk`` edge, the clear edge, which comes one ``core_clk`` cycle
after the edge at which ``s_axil_bvalid`` rises. An error recorded at the
clear edge leaves its bit set, and one recorded at an earlier edge is
cleared. Section 6.2 fixes the edge at which an error last beat is recorded
in ``ERROR.CHUNK``. The delay of a parse error is a bound only, so a
testbench that predicts from the ports must accept either value of
``ERROR.PARSE`` when its error can be recorded at the clear edge.

The outcomes at the register slave are given in the following table.

================================================== ===============================================
requests                                           outcome
================================================== ===============================================
write and read both pending in one cycle           write first, and the read is taken after the
                                                   write's response handshake
``awvalid`` without ``wvalid``, and ``arvalid``    read first, because a write is pending only
                                                   when both are high
write to a counter, ``STATUS`` or                  write ignored with OKAY, and the hardware
``ENGINE_STATUS`` at a hardware update             update takes place
``ERROR`` write of 1 and an error recorded at      the bit stays set
the clear edge
``ERROR.CHUNK`` write of 1 and an error last beat  fixed by the beat's handshake (section 6.2)
near it in time
``ERROR.PARSE`` write of 1 and a parse error near  the bit is set or clear, either is allowed
it in time
``ERROR`` write of 0 to a bit, or with             the bit keeps its value
``wstrb[0]`` low
parse error and an error last beat recorded at     ``ERRORS`` adds 2, and both ``ERROR`` bits are
one edge                                           set
counter event and core reset at one edge           reset wins, and the counter is 0 with the
                                                   event not counted
counter event and a read in one cycle              the read returns the value before or after
                                                   the event
================================================== ===============================================

Only one beat leaves the egress in a cycle, so ``CHUNKS``, ``BYTES_OUT``,
``ERRORS`` and ``ENGINE_STATUS`` never take two egress events at one edge.
``BYTES_IN`` and ``BYTES_OUT`` are separate counters, and an ingress and an
egress beat in one cycle are both counted.

8.2 Chunk distribution
----------------------

The outcomes at the parser and the distribution bus are given in the
following table.

================================================== ===============================================
requests                                           outcome
================================================== ===============================================
two or more engines free at once                   the lowest-numbered engine whose free flag and
                                                   enable are set gets the next descriptor
``in_free`` of an engine and a descriptor to it    cannot occur, because the engine gives one
                                                   ``in_free`` for each idle period
descriptor sent and a credit returned in one       cannot occur, because the engine returns no
cycle                                              credit between ``in_free`` and the next
                                                   descriptor (a credit that arrives in the
                                                   descriptor cycle is discarded)
``cfg_enable`` falling in the cycle of an          the pulse is given, because ``in_free``
``in_free`` pulse                                  follows ``cfg_enable`` of the cycle before
descriptor arriving after ``cfg_enable`` fell      taken and decoded
``CTRL.ENGINE_EN[e]`` cleared with a chunk in      the chunk completes and engine e takes no new
engine e                                           one
``CTRL.STAGING`` written while chunks are in       each chunk keeps the mode of its descriptor,
flight                                             and a descriptor sent within the ``CTRL``
                                                   timing window of section 6.2 may carry either
                                                   value
``CTRL.ENABLE`` cleared inside a packet            ``s_axis_tready`` falls and the parser keeps
                                                   its place until the bit is set again
================================================== ===============================================

8.3 Egress merge
----------------

The merge node of column c takes one beat a cycle from one of three inputs:
the west input, which carries the beats of the engines in columns 0 to c - 1
from the node to its west, engine c, and engine c + 4. The node of column 0
has no west input. A turn passes from the west input to engine c, then to
engine c + 4, then back to the west input. The west input keeps the turn for
up to 2c consecutive grants, and each engine for one. At every grant the node
takes the input that holds the turn if it has a beat, or else the next input
in the order of the turn that has one. A grant is made only when the node's
two-entry queue will have room for the beat. An engine is not considered in
the cycle in which its beat is taken, because the ready to it is registered
and its next beat is not yet at its port. After core reset the turn is at the
west input, or at engine c in column 0.

The node knows nothing of chunks, so the last beat of a chunk is merged like
any other beat. The outcomes are given in the following table.

================================================== ===============================================
requests                                           outcome
================================================== ===============================================
engines c and c + 4 offering beats in one cycle,   the engine that holds the turn, or else the
last beats of their chunks included                one that comes first after it, goes first, and
                                                   the other waits
the same, with no earlier traffic since core       engine c goes first
reset and no beat from the west
a west beat and an engine beat in one cycle        the input that holds the turn, or else the one
                                                   that comes first after it, goes first
all three inputs waiting                           in every 2c + 2 grants the west input gets 2c
                                                   and each engine one, so each of the eight
                                                   engines gets one egress beat in eight
any input waiting                                  served after at most 2c + 1 grants to the
                                                   other inputs of its node
chunks of several engines ending together          the order of their beats at the egress is free
================================================== ===============================================

The turn depends on all earlier traffic, so the order between engines at the
egress is free, and a testbench must not predict it.

8.4 Engine window banks
-----------------------

Each window bank serves one access a cycle. A staging write takes the four
banks of one bank group (banks 4g to 4g + 3) for one beat, a read-back takes
the banks of two consecutive lines, a copy read the banks of its one or two
source lines, and an output write the bank of one line. The requests are
served in that order of priority. A request that loses waits for a later
cycle in full, and no data passes from a write to a read in the same cycle.

A copy slice that is not waiting for a line slot holds the banks of its
source line and of the next line against output writes, whether or not it
reads them from the window and whether or not it is taken in that cycle.
Each bank has one line slot (line i in slot i mod 16), and every bank that no
other request takes or holds writes the line waiting in its slot, so up to 16
output writes can take place in one cycle.

The outcomes are given in the following table.

================================================== ===============================================
requests                                           outcome
================================================== ===============================================
staging write and a read-back of a line in the     the write goes ahead, and the read-back waits
same bank group, in one cycle                      for a cycle without a conflict
staging write and a copy read of a line in the     the write goes ahead, and the copy slice waits
same bank group, in one cycle                      for a cycle without a conflict
read-back and a copy slice in one cycle            the read-back goes ahead and the copy slice
                                                   waits, whatever their banks and even when the
                                                   copy reads nothing from the window, because
                                                   both use the two-line select. When a staging
                                                   write holds the read-back, the copy slice is
                                                   served as if there were no read-back
output write and any other request or hold on its  the write waits in its line slot
bank
copy read of a line whose write still waits, or    the bytes come from the line slot or the line
of a line at or past the one being assembled       assembly, never from the window
================================================== ===============================================

A read-back is requested only for lines whose beat was written in an earlier
cycle, so it returns the staged bytes. A copy reads only bytes already
produced, which lie in the output region below the staged bytes still to be
parsed (section 7.4), so a copy and a staging write never address one line.
Every read therefore returns the bytes last written to its line, and the
arbitration changes only the timing at the ``out_`` port and of
``in_credit``, never the data. A chunk that stages nothing (staging enable
clear, or P <= 1,024) makes no staging writes or read-backs.

8.5 Errors that meet
--------------------

The outcomes when errors or the end of a packet meet are given in the
following table.

================================================== ===============================================
case                                               outcome
================================================== ===============================================
format error and staging overrun on one element    format error only
abort beat after an earlier error                  the earlier status is kept
abort beat that arrives before the engine reaches  the overrun or the format error, either is
a staging overrun in the received bytes            allowed
packet end at the last byte of a chunk             normal end, no abort
================================================== ===============================================


9 Resets
========

9.1 Reset structure
-------------------

Both resets are synchronous to their own clocks. ``core_rst_n`` passes a
2-flop pipeline at the top, whose output resets every core flop of the top.
From there a chain of one reset flop per column, registered like the
distribution bus, drives the engines' ``core_rst_n``, so the engines of column
c see the reset after c + 1 further flops. Each engine adds 2 flops of its
own. ``csr_rst_n`` passes a 2-flop pipeline at the top and resets the
register slave and ``CTRL``. Every clock gate is held open while its domain's
reset is asserted, from the same pipeline stage as the flops it clocks.

A reset takes effect at a port's logic at the edge counted in the following
table, where edge 0 is the first rising edge of the port's clock that samples
the reset pin low.

=================================== ========== ==============================================
logic                               first edge ports that accept no transfer while it is in reset
=================================== ========== ==============================================
top core logic                      2          ``s_axis_tready`` and ``m_axis_tvalid`` low
engines of column c                 c + 5      ``in_credit``, ``in_free``, ``out_valid``,
                                               ``sts_busy`` low
register slave                      2 (csr)    ``s_axil_awready``, ``wready``, ``arready``,
                                               ``bvalid``, ``rvalid`` low
=================================== ========== ==============================================

The ports close ahead of the logic. The port blocks close ``s_axis_tready``
and ``m_axis_tvalid`` from edge 1, through a registered copy of
``core_rst_n`` in each block, and ``m_axis_tvalid`` may fall there without a
handshake. The register slave lowers ``awready``, ``wready`` and ``arready``
and drops a pending ``bvalid`` or ``rvalid`` at edge 0, and at edge 1 a
registered copy of ``csr_rst_n`` keeps it from accepting an access.

The logic stays in reset for as many edges as the pin was sampled low. A
transfer accepted before the reset reaches the logic is lost with the rest of
its state.

9.2 Minimum lengths
-------------------

``core_rst_n`` must be sampled low on at least 7 consecutive rising edges of
``core_clk``. The engines of column 3 enter reset 6 edges after the top logic
(4 column flops and 2 engine flops). The last outputs that such an engine
gives before its own reset are taken by the top one edge later, and the top
must still be in reset then, or a stale ``in_free`` or ``in_credit`` would
mark an engine free while it is in reset. This gives 6 + 1 = 7. The same
length also keeps the top's ``out_ready`` low until every engine's
``out_valid`` is low, which needs only 6. At the engine pin ``core_rst_n`` is
low for at least 7 cycles, as at the cluster pin.

``csr_rst_n`` must be sampled low on at least 1 rising edge of ``csr_clk``.
One edge closes the slave's ports (section 9.1), and every flop and clock gate
behind the 2-flop pipeline is at the same depth, so one edge clears them all.
The core logic, which only samples ``CTRL`` and the slave's request flops,
holds no handshake that a register reset must clear.

9.3 Core reset alone
--------------------

A core reset clears the parser, the sequence number (back to 0), the
distribution bus, the credit and free flags, every engine, the merge nodes
and the egress queue, ``STATUS``, ``ERROR``, the counters and
``ENGINE_STATUS``. Chunks in progress are lost, and a chunk cut on the egress
never gets its last beat. After the reset the parser takes the next accepted
beat as the first beat of a packet, so a packet that the reset cut should not
be continued. The register slave and ``CTRL`` keep running, and reads of the
core registers return their reset values while the core is in reset.

The top may raise ``s_axis_tready`` from edge 2 after the first edge that
samples ``core_rst_n`` high. An engine of column c leaves reset c + 3 edges
later than the top and then pulses ``in_free``, so ingress that reaches a data
chunk waits until then.

9.4 Register reset alone
------------------------

A register reset sets ``CTRL`` to 0x0000FF03 and clears the register slave. A
transaction whose response handshake has not completed before edge 0 is
dropped, and no response to it is given after the reset. A write changes
``CTRL`` or clears ``ERROR`` bits only at a handshake edge that samples
``csr_rst_n`` high, so a dropped write has taken effect if its handshake came
before edge 0 and has not otherwise. The core logic keeps running and sees the
reset value of ``CTRL`` from the ``core_clk`` edge after edge 2 of the
register reset, so the staging enable and all engine enables are set. Chunks
in flight keep the mode of their descriptors. ``ERROR``, the counters and the
status registers keep their values. The slave accepts an access that is
presented in the first cycle after the reset ends and answers it once the
slave leaves reset, 2 ``csr_clk`` edges after the first edge that samples
``csr_rst_n`` high.

9.5 Both resets
---------------

With both resets asserted, the results of sections 9.3 and 9.4 both apply, and
each reset must meet its own minimum length. The resets may start and end in
either order. The core logic sees the reset value of ``CTRL`` from the
``core_clk`` edge after edge 2 of the register reset, or from its first edge
out of its own reset if that is later, until ``CTRL`` is written.

The transfers between the clocks are ``CTRL`` into the core logic, the clear
of ``ERROR`` bits, and the read of a core register. A reset in any cycle of one
of them gives the outcome in the following table.

================================ ============== ==============================================
transfer                         reset          outcome
================================ ============== ==============================================
``CTRL`` write                   register       ``CTRL`` ends at its reset value
``CTRL`` write                   core           the write completes normally
``ERROR`` clear                  register       the bits are cleared if the write's handshake came
                                                before edge 0, and kept otherwise
``ERROR`` clear                  core           all bits 0 after the reset
read of a core register          register       the read is dropped without a response
read of a core register          core           returns the value before the reset or the reset
                                                value
================================ ============== ==============================================
