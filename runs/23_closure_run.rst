=====================================
Run 23: Closure Trials and Clean Run
=====================================

1 Trials
========

Each trial was built from synthesis in a clone of its own and judged by a
sign-off run of the parasitics and slack checks and by the project's
measurements. Runs repeat exactly at a fixed thread count: two later
builds of engine trial E1 gave the same DEF byte for byte.

The engine trials started from the best trial of run 22 (B3: late long nets
on M4 to M6, hold repair that keeps 30 ps of setup). E1 added a pre-tree
setup allowance of 30 ps, the median by which sign-off read the 1,000 worst
endpoints of B3 below their placement estimate, and raised the hold margin
before detailed routing from 5 ps to 16 ps (the routed margin of 12 ps and
4 ps for the spread of the global-route estimate). With 5 ps there, the
repair on routed wires had found about 4,100 endpoints between 5 and 12 ps
and put a delay cell on each after the last estimate. In E1 it added 17.
The engine trials are given in the following table.

====== ================================================= =================== ============ ==============
build  change from E1                                    margins 70 / 45 /   setup, hold  RC mean, 8%
                                                         20 ps
====== ================================================= =================== ============ ==============
run 21 (release layout)                                  58.7 / 85.6 / 88.6% +22.4, +7.3  -0.12%, 99.7%
B3     (run 22)                                          93.2 / 98.2 / 91.1% +44.7, +5.7  +0.74%, 98.2%
E1     none                                              99.7 / 97.8 / 88.3% +36.7, +9.0  -0.47%, 99.6%
E2     routability-driven global placement               --                  --           the same layout as E1
E3     placement density 0.50 (0.42)                     --                  --           not signed off: router setup +3.8 ps (+10.7 ps)
E4     global routes leave 20% of M2 to M6 to detailed   98.0 / 91.9 / 89.3% +20.7, +9.9
       routing
E5     the same with 35%                                 97.4 / 95.4 / 91.6% +24.0, +9.7
E6     the router's wide-net option in setup repair on   --                  --           the same layout as E1
       global routes
E7     late long nets routed at twice the spacing        --                  --           not signed off: router setup -104.7 ps
E8     late long nets at twice the width and spacing     --                  --           not signed off: router setup -42.5 ps
====== ================================================= =================== ============ ==============

E2 changed nothing, because the placer already spreads cells by its
routability estimate. E6 changed nothing, because the repair on global
routes acts only on endpoints under its 20 ps margin, and the late long
nets have over 100 ps there. E1 was kept.

E1's route-stage misses (117 of 1,000 endpoints) lie on three groups of
registers: the engine's output register (33), the aligner's two line
registers (60) and the decoder's step register (14). On the output
register the global-route estimate gave ``u_window.u_output.out_data[11]``
112.4 ps and sign-off 45.6 ps. The wire from ``rebuffer27238`` (a BUFx3) to
one OAI221 gate runs 97 um on M5 through the channel between bank columns
3 and 4 and jogs between neighbouring tracks on M4 and M6 about 50 times.
Its extracted capacitance is 28.8 fF against 22.7 fF estimated, and the
gate behind it takes 85.2 ps against 50.6 ps. On the aligner paths every
net reads a few percent above its estimate, and the loss is about 26 ps.
The global routes ask more than detailed routing can fill on about 18% of
the engine's area (the router's own report), which no trial above lowered
without a loss of setup slack.

The top trials were built on E1's engine. All of them keep the ingress
ports' buffers at their size in hold repair and move the output port
buffers beside the logic that drives them. The top trials are given in the
following table.

====== ================================================= ============= ============ ====================
build  change                                            RC mean, 8%   setup, hold  flat hold, FF
====== ================================================= ============= ============ ====================
run 21 (release layout)                                  +3.26%, 87.5% +4.8, +4.2   +3.8 ps
T1     every input port's buffer kept in hold repair     +2.09%, 97.5% +5.8, +1.8   -0.8 ps
T2     only the ingress ports' buffers kept              --            --           the same timing as T1
T3     T2, and the scripted change lengthens the delay   not measured  -2.4, +5.6   not measured
       cells on the ready paths with 10 ps of setup kept
       at the router
T4     T3 with 18 ps of setup kept at the router         not measured  +5.8, +5.6   +3.5 ps
====== ================================================= ============= ============ ====================

The ready input ``m_axis_tready`` limits the top's setup and hold alike.
Its paths reach the output queue's pointer and count registers, and their
window is narrow for three reasons. The 609 ps input budget leaves 274 ps
after the 28 ps uncertainty (the plan, section 6.4). The 0 ps minimum delay
needs delay cells for hold, since those registers are clocked about 55 ps
after the port's reference at the fast corner. And each side loses 5% of
the clock latency to the derates, with no common path credited to the
port's reference pin. A delay cell added for hold at the fast corner costs
about 1.6 times its delay in setup at the slow corner. In T1 the setup and
hold slack of these paths added up to about 7.6 ps, and the scripted change
of T4 moved about 4 ps of it from setup to hold on the registers that had
the least hold. The window would widen with a shorter clock tree at the top
(the derates scale with it), with these registers clocked at the mean
arrival, or with a register behind the port. That register would take the
ready a cycle late, so the two-entry output queue (the Rhinoceros-DCMP
Cluster Specification, section 2) would need a third entry.

T4 was kept. Its settings and E1's went into commit 5104692.

2 Mutant 25
===========

Mutant 25 of the top's draw changes one comparison in the payload aligner,
so that byte 33 of a chunk's last beat is kept instead of cleared when that
beat carries 33 bytes of payload. The unchanged cluster bench reaches the
changed byte 31 times (28 in ``test=streams``). A scratch copy of the bench
then sent 13,164 packets whose chunks end with 33 bytes in the last beat, or
with every other last-beat length. Their chunks end in copies of every
offset size and in literals, carry a preamble above or below the output
and tag or literal-length bytes cut by the payload end, and are followed by
every value of the next byte. They ran with staging off and on, and one
after another in one packet. The egress ports changed in no cycle between
the unchanged RTL and the mutant, whose change showed on 10,261 beats at the
engines' input. No rule at the cluster's ports separates the mutant: the
changed byte lies past the payload end, which the engine ignores by the
interface specification, section 7.2, and which the engine bench covers.
These probes reached inside the design and ran at one seed, so they do not
enter the bench. The two probes that run 17 lists as not run (a preamble
above the output, and a copy as the final element) are sent by
``test=streams`` already.

3 Clean run
===========

Both levels were rebuilt from a clean clone of commit 5104692 by ``make
signoff SIGNOFF_OPTIONS=--record``, which took 2 hours 17 minutes. The
engine's layout was the same as that of trial E1, byte for byte, and the
top's scripted change made the same nine swaps as in trial T4. The engine's
whole run took about 37 minutes and the top's about 95, most of it in the DRC
deck. The whole runs said::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 962 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

=============================== ===================== =====================
figure                          run 21 (a149c43)      run 23 (5104692)
=============================== ===================== =====================
engine setup, hold              +22.4 ps, +7.3 ps     +36.7 ps, +9.0 ps
top setup, hold                 +4.8 ps, +4.2 ps      +5.8 ps, +5.6 ps
flat top setup, hold            +3.7 ps, +3.8 ps      +5.6 ps, +3.5 ps
engine RC mean, within 8%       -0.12%, 99.7%         -0.47%, 99.6%
top RC mean, within 8%          +3.26%, 87.5%         +2.09%, 97.5%
engine margins 70 / 45 / 20 ps  58.7 / 85.6 / 88.6%   99.7 / 97.8 / 88.3%
top margins 70 / 45 / 20 ps     98.8 / 100.0 / 96.2%  97.6 / 99.9 / 98.6%
engine cell area                12,612 um2            12,751 um2
engine utilization              52.71%                52.92%
SLVT share, engine and top      16.90%, 11.92%        20.71%, 9.88%
IR drop, engine and top (VDD)   0.252%, 0.593%        0.222%, 0.581%
power, engine and top, TT       111.4 mW, 933.9 mW    112.0 mW, 933.8 mW
=============================== ===================== =====================

Every other check and measurement passed: DRC and LVS at both levels, the
scan shift through all 68 chains, the four-state reset checks, port-register
skew (engine 12.2 ps, top 9.7 ps) and the Vt mix. The stage-margin script
failed on the engine after global routing, so the make target ended with
status 2. The top's mutant draw stays open with its ``tool:`` reason, and
``make mutant-proofs`` still replaces survivors 0, 3 and 15 (23 of 27).

The engine's release run (``signoff run signoff/dcmp_engine.toml
--release``) on the same layout, in the same clone, said::

    SIGNOFF PASS dcmp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Not checked
=============

The top's release run (``--release``) was not repeated on these layouts,
since it takes about two and a half hours alone on the machine. The
resolved hand-off SDC files were written by the run but not compared with
the repository's SDC. The trials were judged on the parasitics and slack
checks alone, and E3, E7 and E8 on the router's own figures only.
