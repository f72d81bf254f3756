=====================================================
Run 22: Top Release Verdict, Mutant Proofs and Trials
=====================================================

1 Top release run
=================

The top was run with ``--release`` on the layouts of run 21 (commit
a149c43), at commit 0dd1874, alone on the machine with 8 cores. It ended
with every check passed but the all-modules mutant draw::

    PASS  gatesim      24 of 24 items passed, 779 s
    FAIL  mutants      1 of 2 items passed, 1150 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.00477 hold_slack_ns=0.004203 timed_endpoints=58890 ...
    SIGNOFF FAIL dcmp_cluster (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The gate-level runs pass with the mended last-beat probe of 03a7bbb. The
cluster bench of c43a599 (section 3) was run again with ``--only
design,bench,coverage,mutants`` and catches the same 23 of 30.

2 Mutant proofs
===============

The mutant check replaces a survivor that a proof shows to change no
output, but at the top it prints "survivors were not tried for
differences that no output uses: the design is too large". ``make
mutant-proofs`` stands in for that part. Each job builds a miter of the
mutant's own module against the unchanged module, with every register from
zero and every input free, and proves it with an unbounded engine. Each job
also has a bad variant that must fail. The results (``make -j 4
mutant-proofs``, 2 minutes 42 seconds) are given in the following table.

======= ============================ =================================== ========= ==========
mutant  module                       why no output changes               proof     bad task
======= ============================ =================================== ========= ==========
0       ``ingress_stage``            the 16 pointer copies share reset   PASS,     FAIL, as
                                     and update                          162 s     expected
3       ``chunk_parser``             the forced bit is set in both modes PASS,     FAIL, as
                                     that the PAYLOAD mode can take      33 s      expected
15      ``parse_tag_step``, width 8, the sums 8 and 9 become 12 and 13,  PASS,     FAIL, as
        offset 4                     both past the window                1 s       expected
======= ============================ =================================== ========= ==========

The proof of mutant 3 compares every register as well as the outputs,
which makes it inductive. With these three replaced the draw reads 23 of 27
(85.2%, bar 85%). The pending row starts with ``tool:``, so the top's
verdict stays open. Mutant 10 was also proved, on ``dcmp_parse``, but only
under the credit rule of the interface specification, section 7.2, with a
strengthening of its own and a 42-minute induction, and its bad variant
ended undecided. It is not part of ``make mutant-proofs``. Mutants 4, 13
and 25 were not proved.

3 Bench guard checks
====================

The cluster bench's own guard checks were each made to fail once in a
scratch copy of the bench, with the stimulus changed so that the guarded
case is not reached, and the unchanged bench passed the same runs. Among
them: the last beat not taken in its cycle (``registers`` and ``meet``), the
clear offsets not all reached, the two last beats that never meet at a
merge node, the missing ingress gaps and the last-beat probe. The probe of
the reset against a count showed that offset -3 was never reached, since
its release cycle lay in the past. Commit c43a599 starts that reset two
register-clock cycles later and fails a negative offset unless both beats
were taken in their cycle. It also checks the ingress beat of the write
against a hardware update, and fails a run without ``+cases``.

4 Closure trials
================

Two series of trial builds were made on the layouts of run 21, each judged
by a sign-off timing run (``--only parasitics,slack``) and the project's
measurements. None was kept, because none meets its target and each costs
hold margin. The engine trials restarted from the clock tree stage and the
top trials from the clock tree or placement repair.

The engine's stage-margin misses lie mostly on the last nets into
``u_window.u_output.out_data``, about 100 um through the macro channel
between bank columns 3 and 4. Their capacitance matches the estimate, but
the router takes them on M3 in short pieces with about 100 vias, so their
extracted resistance is about twice the estimate. The engine trials are
given in the following table.

====== ================================================= ===================== ============ =============
build  change                                            margins 70 / 45 /     setup, hold  RC mean, 8%
                                                         20 ps
====== ================================================= ===================== ============ =============
run 21 none                                              58.7 / 85.6 / 88.6%   +22.4, +7.3  -0.12%, 99.7%
B1     late nets over 60 um kept to M4 to M6             87.1 / 94.0 / 86.4%   +17.2, +3.5  -0.18%, 97.3%
B2     B1, repeaters on nets over 80 um, hold repair     76.3 / 90.6 / 89.4%   +19.2, +6.0  +0.08%, 99.2%
       keeping 30 ps of setup
B3     B1, hold repair keeping 30 ps of setup            93.2 / 98.2 / 91.1%   +44.7, +5.7  +0.74%, 98.2%
====== ================================================= ===================== ============ =============

At the top, hold repair resizes ingress port buffers into the kit's delay
cells, which then drive tens of micrometres of wire along the west edge.
There few neighbouring tracks are taken, so the extraction gives 0.10 to
0.12 fF/um on M3 against the table's 0.141, and the weak drive turns that
into delay error. The top trials are given in the following table.

====== ================================================ ============== ============ ===================
build  change                                           RC mean, 8%    setup, hold  margins
====== ================================================ ============== ============ ===================
run 21 none                                             +3.26%, 87.5%  +4.8, +4.2   98.8 / 100 / 96.2%
1      port buffers keep their size in hold repair      +2.04%, 94.6%  +8.9, +1.7   98.8 / 100 / 95.3%
3      trial 1, port buffers placed beside their logic  +1.85%, 96.9%  +14.0, -3.75 87.2 / 99.9 / 98.0%
====== ================================================ ============== ============ ===================

After trial 1, 35 of the 54 paths outside 8% are egress output paths on
which a weak multiplexer drives about 40 um to the east port buffers. Trial
3 meets the correlation target but misses hold at sign-off on 58 ingress
endpoints. A pre-tree clock allowance of 10 to 30 ps would lift the engine's
placement margin to 96 to 99% by computation on the B3 files, but it was
not built.

5 Not checked
=============

No trial build was taken through a whole sign-off run, flat timing or the
top. The resolved hand-off SDC files of commit 9be46da were compared with
the repository's SDC at the slow corner on both levels, and at the fast
corner only for the cluster's ``func`` mode.
