====================================
Rhinoceros-DCMP Design Review Record
====================================

1 Review
========

The cluster plan was reviewed before design work by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review of
the plan, made by reading it without running anything, found four more cases
(S1 to S4). The plan was then fixed, and the Rhinoceros-DCMP Cluster
Specification and the Rhinoceros-DCMP Cluster Interface Specification hold
the result. Later work that changes the architecture gets the same review.

2 Findings
==========

The design review's findings R1 to R10 and the second review's cases S1 to S4
are listed in the following table, with the fix and the test or run that
covers each. No test or run named here exists yet.

==== ======================================== ======== ======================================== ==================================
id   failing case                             severity fix or reason for none                   cover
==== ======================================== ======== ======================================== ==================================
R1   Beats granted from the east end through  serious  One merge node per column, a register    Cluster bench
     one register per column return about 11           slice with a two-entry skid buffer, a    ``test=backpressure``, with
     cycles later, so when ``m_axis_tready``           registered ready and weighted round      ``m_axis_tready`` low in long and
     falls up to 9 granted beats have no               robin. Nothing is granted ahead.         random stretches at full load, and
     place in the two-entry queue. Granting                                                     ``test=workload`` for the
     only against free entries gives column 0                                                   throughput (test not yet written).
     about 11.6 B a cycle.
R2   A full 64 KiB chunk whose compressible   serious  The last 1 KiB of input goes to a tail   Engine bench
     start is followed by an incompressible            buffer of flops, and only a chunk past   ``test=staging_bound``, with tails
     tail needs 165 to about 1,000 bytes more          the staging bound ends with the overrun  at and past the bound, staging on
     than the window when its input is staged          status. Staging off decodes every valid  and off (test not yet written).
     in the window alone, so valid chunks              chunk. The exact rule guarantees 946
     ended with an overrun.                            bytes, below the 1,012 of the reference
                                                       encoder's worst element pair, so that
                                                       extreme can still overrun and is
                                                       resubmitted with staging off (open).
R3   A 64-byte copy emits 16 bytes a cycle,   serious  The bound is defined on the copy's first Engine bench
     so its last byte reached ``out_`` in              byte at ``out_``, 13 cycles after its    ``test=copy_latency``, copies of 4
     cycle 14, a short copy that opened a              tag is at ``in_``, on an idle engine.    and of ``PARSE_WIDTH`` bytes
     beat waited for the beat to fill, and             The pipeline takes 11 cycles, and the    inside one line and across two,
     the packer read its data back from the            packer is fed from the output line       with the last byte of a 64-byte
     window.                                           assembly.                                copy reported (test not yet
                                                                                                written).
R4   Offset-1 runs and offset-4 columns need  serious  Replicate and rotate for offsets below   Engine bench ``test=offsets``,
     bytes produced in the same cycle, and a           16 with the phase carried across slices, run-length and record copies at
     page of 32-byte records copied at offset          and about six output lines held in flops offsets 1, 2, 3, 4, 8, 15, 16, 17,
     32 waited about six cycles for each               with forwarding from them and from the   32, 33, 48, 64, 80 and 96, checked
     source line, 5.3 B a cycle an engine.             merge stage.                             exactly with a throughput figure
                                                                                                for each (test not yet written).
R5   A flop behind a clock gate whose enable  serious  Every clock gate is held open while its  Four-state run with no unknown
     is cleared by reset keeps its old value           domain's reset is asserted, from the     control output after reset, and
     through a synchronous reset, so a packer          same reset stage as its flops.           cluster and engine bench
     valid flop could send a phantom beat                                                       ``test=resets`` from a random
     after reset.                                                                               start at the minimum reset lengths
                                                                                                (test not yet written).
R6   An empty chunk produced no beat, so its  serious  A chunk with no output sends one beat    Engine bench ``test=errors`` and
     sequence number never reached the                 with ``tkeep`` all low. The format       cluster bench ``test=corners``,
     egress, and a copy whose offset exceeds           checks at issue end the chunk with a     both empty chunk types and every
     the bytes produced waited forever. Eight          format error after draining its input.   malformed case, each followed by a
     such chunks stopped the cluster.                                                           good chunk (test not yet written).
R7   The engine's port registers are clocked  serious  The top's tree treats each engine clock  Flat timing across both levels,
     later than the column registers by the            pin as a sink with the engine's          setup and hold at the slow and
     engine's own tree. With an 85 ps offset,          insertion delay at each corner. Engine   fast corners in both modes, with
     hold at the fast corner misses by about           inputs have a minimum input delay of 0   the top's hold buffer count in the
     54 ps a bit, about 19,000 delay cells,            ps that the engine meets alone.          run record (not yet run).
     while each level passes alone.
R8   Each of the 2,208 macro inputs of an     serious  The macro clock pins are clocked about   Engine hold report at the fast
     engine has a 50 ps hold (55 ps derated)           40 ps ahead of the flops that drive      corner after the clock tree and
     against about 31 ps of clock to output,           them, and hold repair is counted in the  after routing, with the delay
     which would take 4,400 to 11,000 delay            outline before it is fixed.              cells on macro inputs counted (not
     cells an engine and 60 to 150 ps of the                                                    yet run).
     bank request path.
R9   Both egress windows were quoted as 328   minor    The budget gives 274 ps from             Cluster sign-off timing on those
     ps, leaving out the 28 ps setup                   ``m_axis_tready`` to the queue's pointer paths (not yet run).
     uncertainty.                                      and count and 300 ps from the queue
                                                       flops to the pins.
R10  With staging writes at the lowest bank   serious  Staging writes have the highest bank     Cluster bench
     priority, credits had to count flop               priority, the input buffer holds two     ``test=staging_rate``,
     entries, 12 input beats an engine to              beats, and the credit is the reserved    back-to-back uncompressed and
     stage at 64 B a cycle. With 4 beats the           staging space.                           compressed chunks to all eight
     columns staged at 43 down to 21 B a                                                        engines with the ingress rate
     cycle, and uncompressed chunks pulled                                                      printed, and ``test=workload``
     the cluster below the target.                                                              (test not yet written).
S1   A header gives 40,000 bytes but the      serious  The end of a packet ends the stream. A   Cluster bench ``test=truncated``,
     packet ends after 10,000. The engine              cut inside a payload sends an abort beat packets cut at every kind of
     waits for bytes that never come and               and the engine ends the chunk with a     place, each followed by a good
     never becomes idle, or takes the next             format error. A cut inside a header, the packet (test not yet written).
     packet's bytes into this chunk.                   CRC bytes or a skipped chunk is a parse
                                                       error. Parsing restarts with the next
                                                       packet.
S2   Staging is cleared while an engine is    serious  The parser samples the staging enable    Cluster bench
     100 beats into a staged 600-beat chunk.           once per chunk into the descriptor, and  ``test=staging_mode``, the staging
     If the engine obeys at once, the beats            the engine keeps that mode and its       bit changed and ``csr_rst_n``
     sent against its earlier credits                  credits to the chunk's end.              pulsed in the middle of staged
     overflow the two-beat input buffer. A                                                      chunks (test not yet written).
     register reset can change the bit in the
     same way.
S3   A valid chunk of 41,024 input and 65,536 serious  The whole staged range is reserved at    Engine bench
     output bytes pauses at the ingress. Its           the descriptor, and the overrun rule     ``test=staging_bound`` with pauses
     output passes a staged address whose              depends on the stream alone.             on ``in_``, giving the same result
     beat has not arrived, and the late beats                                                   as without (test not yet written).
     then overwrite history, giving a CRC
     error where full-rate ingress gives an
     overrun.
S4   A compressed chunk with a preamble of    serious  A preamble or an uncompressed payload    Engine bench ``test=errors``,
     70,000, elements that produce exactly             above 65,536 bytes is a format error,    65,536 and 65,537 bytes for both
     that and a matching CRC passes every              found before any output, after which the chunk types (test not yet
     check, wraps the window and is sent as            input is drained.                        written).
     good. A copy offset of 66,000 reads a
     wrapped address.
==== ======================================== ======== ======================================== ==================================
