====================
Run 10: Mutant Check
====================

1 Run
=====

The sign-off command's mutant check ran on both levels (``signoff run
signoff/NAME.toml --only mutants``, 4 cores; 6 minutes for the engine and 11
for the top). The first draw left 4 survivors of 30 and 8 of 20 in control
logic in the engine, and 11 of 30 at the top. Directed bench cases were then
added, each from a rule of the interface specification. The design and the
draw were left as they are.

2 Result
========

The figures before and after the new cases are given in the following table.

=============================== ============ ===========
draw                            first run    with the new cases
=============================== ============ ===========
engine, all modules (bar 26)    26 of 30     28 of 30
engine, control logic (bar 14)  12 of 20     13 of 20
top, all modules (bar 26)       19 of 30     21 of 30
top, control logic (bar 14)     15 of 20     15 of 20
=============================== ============ ===========

The new cases are chunks that end on a whole beat behind a waiting beat, tags
cut by the payload end at every alignment, copies at offsets 16 to 32 held
to 0.95 of the full rate while the rest of the chunk is staged, and a cluster
run with all eight engines busy that holds each engine's share of the egress
to one eighth.

3 Survivors
===========

The remaining survivors fall into the groups below. None is caught by a
check at the ports, and none was removed.

* Redundant logic: a forwarding flag whose slice has already landed in the
  line assembly, pointer copies that are always equal, a value whose bit is
  already set, and a parse step that lands past the window at width 8.
* No difference at the specified ports: data on ``out_data`` while
  ``out_valid`` is low, registers loaded with the same value before any read,
  differences that last only from reset to the first chunk, and idle SRAM
  reads.
* Timing only, inside every stated bound: the copy latency is 10 cycles
  against 13.
* Not reached in a short test: a chunk of 16 MiB, or a payload above 256 KiB
  on one particular engine of the top.

4 Sign-off command 1.6d
=======================

At dea1d7f, the sign-off command 1.6d set mutant 100 of the engine's
control draw aside by its rule (a change to a RAM's idle pins, unused reads,
order of words or scan mode) and drew another, which the benches catch. The
engine's control draw then read 14 of 20, at its bar, and the all-modules
draw 28 of 30 (``make lock-dcmp_engine``). The top read 21 of 30 and 15 of
20 in the same version (``make lock-dcmp_cluster``). The survivors named in
section 3 are unchanged.

5 Not checked
=============

No argument above is a proof. The top's all-modules draw stays below its
bar and stands on the pending list.
