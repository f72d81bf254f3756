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

The design review's findings R1 to R10, the second review's cases S1 to S4,
and the staging-margin finding F1, found while the staging rule of the
interface specification was written, are listed in the following table. Each
row gives the fix and the test or run that covers it. The bench runs named
here are runs of the engine and cluster testbenches, and every one of them
passed in its latest recorded run (Rhinoceros-DCMP Run Log).

==== ======================================== ======== ========================================== ==============================================
id   failing case                             severity fix or reason for none                     cover
==== ======================================== ======== ========================================== ==============================================
R1   Beats granted from the east end through  serious  One merge node per column, a register      Cluster bench ``test=backpressure``, with
     one register per column return about 11           slice with a two-entry skid buffer, a      ``m_axis_tready`` held low for up to 400
     cycles later, so when ``m_axis_tready``           registered ready and weighted round robin. cycles, held high or toggling at random, on
     falls up to 9 granted beats have no               Nothing is granted ahead.                  the cases ``back_to_back`` and
     place in the two-entry queue. Granting                                                       ``errors_truncated``. Cluster bench
     only against free entries gives column 0                                                     ``test=workload`` for the throughput.
     about 11.6 B a cycle.
R2   A full 64 KiB chunk whose compressible   serious  The last 1 KiB of input goes to a tail     Engine bench ``test=staging``. Tails of
     start is followed by an incompressible            buffer of flops, and only a chunk past the reference-encoder pairs within the bound
     tail needs 165 to about 1,000 bytes more          staging bound ends with the overrun        decode exactly with staging on, a chunk past
     than the window when its input is staged          status. Staging off decodes every valid    the bound overruns with staging on and decodes
     in the window alone, so valid chunks              chunk. The bound that the exact rule       with staging off, and the cases ``r2_bound``,
     ended with an overrun.                            guarantees is 946 bytes (F1).              ``r2_overrun_staging_on``,
                                                                                                  ``r2_overrun_staging_off``,
                                                                                                  ``r2_pair_staging_on`` and
                                                                                                  ``r2_pair_staging_off`` are run.
R3   A 64-byte copy emits 16 bytes a cycle,   serious  The bound is defined on the copy's first   Engine bench ``test=copy_latency``, copies of
     so its last byte reached ``out_`` in              byte at ``out_``, 13 cycles after its tag  4 and ``PARSE_WIDTH`` bytes at offsets from 1
     cycle 14, a short copy that opened a              is at ``in_``, on an idle engine. The      to 28 with one- and two-byte offset fields,
     beat waited for the beat to fill, and             pipeline takes 11 cycles, and the packer   staging off for the bound and on for the
     the packer read its data back from the            is fed from the output line assembly.      record, a 64-byte copy with its first and last
     window.                                                                                      byte reported, and the case ``copy_latency``
                                                                                                  (sources inside one line and across two). It
                                                                                                  prints ``FIGURE copy_latency_cycles 10``.
R4   Offset-1 runs and offset-4 columns need  serious  Replicate and rotate for offsets below 16  Engine bench ``test=offsets``, copies to
     bytes produced in the same cycle, and a           with the phase carried across slices, and  16,384 bytes at offsets 1, 2, 3, 4, 8, 15, 16,
     page of 32-byte records copied at offset          about six output lines held in flops with  17, 32, 33, 48, 64, 80 and 96, each failing
     32 waited about six cycles for each               forwarding from them and from the merge    below 0.95 x ``PARSE_WIDTH`` bytes a cycle,
     source line, 5.3 B a cycle an engine.             stage.                                     and the case ``r4_offsets``. The rate of
                                                                                                  32-byte record copies at offsets 16 to 97 is
                                                                                                  printed but not checked.
R5   A flop behind a clock gate whose enable  serious  Every clock gate is held open while its    Engine bench ``test=reset``, resets of 7
     is cleared by reset keeps its old value           domain's reset is asserted, from the same  cycles from random inputs, one longer, in
     through a synchronous reset, so a packer          reset stage as its flops.                  mid-traffic, and a descriptor in the cycle
     valid flop could send a phantom beat                                                         after ``in_free``. Cluster bench
     after reset.                                                                                 ``test=reset``, a random start, each reset
                                                                                                  alone in mid-traffic with an access at once,
                                                                                                  both resets in either order, and a reset in
                                                                                                  each of 8 cycles of a ``CTRL`` write, an
                                                                                                  ``ERROR`` clear, a counter read and a register
                                                                                                  read. The four-state simulation of each level,
                                                                                                  in which no control output may be unknown
                                                                                                  after reset.
R6   An empty chunk produced no beat, so its  serious  A chunk with no output sends one beat with Engine bench ``test=corners`` (empty chunks of
     sequence number never reached the                 ``tkeep`` all low. The format checks at    both types, one-byte chunks, every tag kind)
     egress, and a copy whose offset exceeds           issue end the chunk with a format error    and ``test=errors`` (every format error, each
     the bytes produced waited forever. Eight          after draining its input.                  followed by a good chunk). Cluster bench
     such chunks stopped the cluster.                                                             ``test=streams`` with the cases ``tag_kinds``
                                                                                                  and ``empty_and_small``.
R7   The engine's port registers are clocked  serious  The top's tree treats each engine clock    Flat timing across both levels (make measure-
     later than the column registers by the            pin as a sink with the engine's insertion  flat), setup and hold at the slow and fast
     engine's own tree. With an 85 ps offset,          delay at each corner. Engine inputs have a corners in both modes, with the top's hold
     hold at the fast corner misses by about           minimum input delay of 0 ps that the       buffer count (run 14). Paths across the engine
     54 ps a bit, about 19,000 delay cells,            engine meets alone.                        ports meet at every corner, engine hold reads
     while each level passes alone.                                                               +5.5 ps flat against +5.4 ps alone, and the
                                                                                                  boundary registers are within 30 ps. With the
                                                                                                  port budgets on the top's own registers, every
                                                                                                  mode and corner meets flat (runs 15 and 21).
R8   Each of the 2,208 macro inputs of an     serious  The macro clock pins are clocked about 40  Engine hold at the fast corner after the clock
     engine has a 50 ps hold (55 ps derated)           ps ahead of the flops that drive them, and tree (+5.2 ps, flow estimate) and at sign-off
     against about 31 ps of clock to output,           hold repair is counted in the outline      after routing (+4.1 ps, run 07 of the run
     which would take 4,400 to 11,000 delay            before it is fixed.                        log), with 62 delay cells on the macro inputs
     cells an engine and 60 to 150 ps of the                                                      counted in the routed engine; the macro clocks
     bank request path.                                                                           lead their input registers by 43 to 58 ps at
                                                                                                  the fast corner.
R9   Both egress windows were quoted as 328   minor    The budget gives 274 ps from               Cluster sign-off timing. At run 08
     ps, leaving out the 28 ps setup                   ``m_axis_tready`` to the queue's pointer   m_axis_tready to the queue's pointer missed
     uncertainty.                                      and count and 300 ps from the queue flops  setup by 26.5 ps. After the SLVT clock trees
                                                       to the pins.                               and the ECO, the whole run 19 meets it by
                                                                                                  +5.1 ps, the release run 21 by +4.8 ps and
                                                                                                  the clean runs 23 and 24 by +5.8 ps;
                                                                                                  the egress outputs meet.
R10  With staging writes at the lowest bank   serious  Staging writes have the highest bank       Cluster bench ``test=back_to_back``,
     priority, credits had to count flop               priority, the input buffer holds two       back-to-back chunks on the case
     entries, 12 input beats an engine to              beats, and the credit is the reserved      ``back_to_back`` with the ingress rate while
     stage at 64 B a cycle. With 4 beats the           staging space.                             staging printed (47.4 B a cycle, not checked
     columns staged at 43 down to 21 B a                                                          against a bar), and ``test=workload``.
     cycle, and uncompressed chunks pulled
     the cluster below the target.
S1   A header gives 40,000 bytes but the      serious  The end of a packet ends the stream. A cut Cluster bench ``test=errors``, a 40,000-byte
     packet ends after 10,000. The engine              inside a payload sends an abort beat and   chunk cut after 10,000 bytes, nine cut packets
     waits for bytes that never come and               the engine ends the chunk with a format    in a row, six kinds of parse error, each
     never becomes idle, or takes the next             error. A cut inside a header, the CRC      followed by a good packet, and the cases
     packet's bytes into this chunk.                   bytes or a skipped chunk is a parse error. ``errors_parse``, ``errors_truncated`` and
                                                       Parsing restarts with the next packet.     ``errors_format``. Engine bench
                                                                                                  ``test=errors`` with abort beats before any
                                                                                                  data, inside a literal and between elements.
S2   Staging is cleared while an engine is    serious  The parser samples the staging enable once Cluster bench ``test=staging_switch``,
     100 beats into a staged 600-beat chunk.           per chunk into the descriptor, and the     ``CTRL.STAGING`` cleared about 100 beats into
     If the engine obeys at once, the beats            engine keeps that mode and its credits to  four staged chunks, set again in the middle of
     sent against its earlier credits                  the chunk's end.                           an unstaged chunk, and ``csr_rst_n`` pulsed in
     overflow the two-beat input buffer. A                                                        the middle of an unstaged chunk, with a chunk
     register reset can change the bit in the                                                     that overruns only when staged.
     same way.
S3   A valid chunk of 41,024 input and 65,536 serious  The whole staged range is reserved at the  Engine bench ``test=staging``, the overrunning
     output bytes pauses at the ingress. Its           descriptor, and the overrun rule depends   chunk with its input paused for 5,000 cycles
     output passes a staged address whose              on the stream alone.                       after 2,048 bytes and with random input gaps,
     beat has not arrived, and the late beats                                                     each giving the same result as at full rate.
     then overwrite history, giving a CRC
     error where full-rate ingress gives an
     overrun.
S4   A compressed chunk with a preamble of    serious  A preamble or an uncompressed payload      Engine bench ``test=errors`` with a preamble
     70,000, elements that produce exactly             above 65,536 bytes is a format error,      and an uncompressed payload of 65,537 bytes,
     that and a matching CRC passes every              found before any output, after which the   and ``test=corners`` with chunks of 65,536
     check, wraps the window and is sent as            input is drained.                          bytes of both types, staging on and off.
     good. A copy offset of 66,000 reads a
     wrapped address.
F1   The staged region starts on a whole beat minor    None. The interface specification states   Engine bench ``test=staging`` with the pair
     and the overrun rule stops at a 16-byte           the bound of 946 bytes, and a chunk past   tails at the bound and the case ``r2_bound``.
     line, which lose up to 63 and 15 bytes            it ends with the staging-overrun status    The cases ``r2_pair_staging_on`` and
     of the tail's 1,024. The rule then                and decodes exactly when resubmitted with  ``r2_pair_staging_off`` send a full chunk of
     guarantees 946 bytes of excess input,             staging off, so no wrong data is sent. A   1,008 pairs alone, which overruns with
     and a full 64 KiB chunk of the reference          tail of 1,152 bytes would give 1,074       staging on and decodes with staging off.
     encoder's worst element pair (a 61-byte           bytes, at 1,024 more flops an engine. The
     literal, then a 4-byte copy) has about            reference framing encoder stores a chunk
     1,012, so such a valid chunk can                  compressed only when that saves at least
     overrun.                                          an eighth, which limits its worst tail to
                                                       850 such pairs, and that chunk decodes
                                                       (case ``r2_bound``).
==== ======================================== ======== ========================================== ==============================================

3 Open points
=============

The following findings are not yet fully covered.

* R2 and F1 leave 946 bytes of margin, below the about 1,012 bytes of a full
  chunk of the reference encoder's worst pair. Such a chunk overruns with
  staging on and must be resubmitted with staging off, as the cases
  ``r2_pair_staging_on`` and ``r2_pair_staging_off`` show.
* R10 prints the ingress rate while staging, but no bar is checked on it.
* The cluster bench sends ``s_axis_tvalid`` with random and swept gaps in
  five runs since commit 9065263. Exact cycle counts at the engine ports are
  asserted at a parse width of 8 only, at full input rate with ``out_ready``
  high.
* Bytes outside ``out_keep`` and ``m_axis_tkeep`` are neither specified nor
  checked, and the egress payload outputs other than ``m_axis_tlast`` are
  unknown after reset until the first beat, which AXI4-Stream allows while
  ``m_axis_tvalid`` is low.
* The cluster bench's guard checks were each seen to fail in a scratch copy
  of the bench (run 22), but only at one seed. ``make sim-seeds`` passes
  every run of both benches at ten further seeds with random start values
  (run 28), so the guarded cases are reached there, but no guard was made
  to fail at those seeds. The merge guard sees two last beats
  leave one after the other, which shows a meeting at the merge node but
  does not prove it. No bench case shows that engine c goes first at its
  merge node after reset, nor a parse error and an error last beat recorded
  at one edge, since neither can be set up from the ports.
* The proofs of the top's mutants 0, 3 and 15 hold the window copy count at
  16 and find their cells by source position, so an RTL edit there makes
  them fail until they are updated. Mutant 10 is proved only under the
  credit rule, in a 42-minute run whose bad variant ended undecided.
* Run 17 put the cost of engine mutant 110 at one parse cycle a chunk. The
  cycle-exact engine runs of commit 7a89ba2 found no difference at the ports
  in any run, so that cost is not confirmed.
* Run 21 puts 96.1 mW of the engine's workload power in its 16 SRAMs, about
  6 mW each, against the 3 mW per macro that the grid and IR budgets assume.
  Both figures rest on the typical-only SRAM view.
* The repository's SDC files source the sign-off environment's port reference
  script. The hand-off adds resolved SDC files for each mode and sign-off
  corner that read alone, but they hold the reference registers of one
  layout and must be written again for any other. ``make
  measure-handoff-sdc`` compares them port by port with the repository's
  SDC on the final layout of each level.
* The top's port budgets count from one reference register near the mean
  clock arrival, which each timing session picks from its own arrivals,
  and a port path is credited with the clock path that its register
  shares with that register: 19 to 67 ps at the slow corner, depending on
  the pick (runs 27 and 28). Near the mean of one corner the pick moved the
  port slacks of run 27's final layout by 0.3 ps at most, but the
  scripted change, with both corners loaded, picked a register that
  credited the egress outputs 48 ps more. It now reads them against each
  corner's own register (run 28).
* The sign-off command's timer reads an output delay's reference clock
  path late and credits no common path, and so read ``m_axis_tdata[424]``
  64.8 ps better than the flow's timer with the same register on the
  layout of run 27. The top's egress output figures at sign-off are
  therefore not those that an integrator's usual reading gives. Flat
  timing gives the usual reading.
* The egress ready paths meet setup and hold in a window of 12 to 35 ps
  for each endpoint, in which each picosecond of hold costs 3.6 to 4.3 ps
  of setup on most of their cells that were tried (run 27). With the settings of run 27 the top built on
  the engine of run 26 missed hold on them by 1.7 ps (trial t14), and on
  the adopted layout flat timing reads their hold at +0.8 ps.
* The global-route estimate reads engine nets longer than 50 um about 7%
  below their extraction and nets of 5 to 20 um about 1% above (run 25),
  since the long nets run in the macro channels beside each other and jog
  between tracks. Per-layer shares fitted on the engine correct the long
  nets but read the short ones about 8% high. The engine's global-route
  estimates use them since run 27, and its RC mean reads +2.85%.
