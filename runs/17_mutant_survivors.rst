===============================
Run 17: Mutant Survivors Again
===============================

1 Run
=====

The engine's control draw reads 13 of 20 against its bar of 14, and the top's
all-modules draw 22 of 30 against 26 (runs 12 and 13, the top's draw run
again at 9f91196 on its ECO configuration). Each survivor without a bench
case was simulated on a bench built from the sign-off command's mutated
netlist (``+signoff_mutant=N``) and on the real RTL, with probe runs in a
scratch copy of the testbench. A check was to be added only where a rule of
the specification separates the two. None was found, so the benches are
unchanged, and the design and the draw were left as they are.

2 Engine mutant 110
===================

The mutant makes the parse window take its second line from the storage read
where the real design takes it from the arriving beat, or leaves it unset
past the chunk end. At ``PARSE_WIDTH`` 8 the even half-line block forms
without a shift, so the branch is also reached without a stall. The line is
in the tail buffer one cycle later, so no output byte changes. The probes
measured the cost as follows.

========================================================== ==================================
probe                                                      mutant against the real RTL
========================================================== ==================================
6,432 paced 1 KiB chunks, input gaps 0 to 23 cycles a      last beat 0, 1 or 2 cycles later
beat, one-cycle ``out_ready`` drops at every phase
240 chunks of 12 KB, input gaps 36 to 47, ready drops      same last cycle, first beat 1 or 2
                                                           cycles later
100 chunks back to back, 24 to 193 payload bytes           exactly 100 cycles later
``test=copy_latency``                                      10 cycles in both
========================================================== ==================================

The cost is one parse cycle per chunk, or per stall that meets an arriving
beat, and it does not accumulate. The rates of the specification move by
about 2/N over N cycles, and the 13-cycle copy bound reads 10 with or
without the mutant, so no bound that the specification states can see it.

3 Top survivors
===============

The eight survivors of the top's all-modules draw fall as follows.

======= ================================================ ===============================================
mutant  change                                           finding
======= ================================================ ===============================================
0       ingress window select reads pointer copy 11       the 16 pointer copies share reset and updates,
        for copy 15                                       so they are always equal
3       parser mode bit 1 forced after a credit          reaches the next mode only from PAYLOAD, whose
                                                          two successors both have bit 1 set
10      engine 5 beat count resets to 16                 cleared by the chunk start before any beat
15      tag step at offset 4, sum bit 2 forced           at width 8 both sides of the window test stay
                                                          false
29      error-clear pulse applied in both core cycles    looks like a clear in the second core cycle,
                                                          which the ERROR rule of the specification allows
13      engine 7 copy reads a line that is still open    the data is replaced from the open line, so
                                                          only a stall changes; a probe ran 3,401 cycles
                                                          in both
4       engine 1 merge forwarding flag never set          the slice is in the open line one cycle after
                                                          it merges; an idle-ingress probe passed
25      payload aligner keeps byte 33 of a 33-byte       the engine ignores bytes past the payload end;
        last beat                                        chunks ending at every offset passed
======= ================================================ ===============================================

4 Not checked
=============

No argument above is a proof. For mutants 4 and 25 only the probes listed
were run; two variants of the probe for mutant 25 (a preamble longer than
the output, and a copy as the final element) did not run. The probes found
that no cluster run sends ``s_axis_tvalid`` with gaps: the testbench's
ingress gap setting stays at 0 in every run. Both draws stay below their
bars and stand on the pending list.
