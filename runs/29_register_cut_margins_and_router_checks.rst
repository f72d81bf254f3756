======================================================================
Run 29: Register Resets That Cut a Transaction, Margins, Router Checks
======================================================================

1 Register resets that cut a transaction
========================================

The register slave took a ready that met no valid as a handshake. In
``STATE_WRITE`` and ``STATE_READ`` it moved on and raised ``bvalid`` or
``rvalid`` whether or not the master still drove its valids, and it wrote
``CTRL`` or cleared ``ERROR`` bits from whatever the bus held. Its ports
closed one edge after the pin, through the registered copy of
``csr_rst_n``. A master reset with the pin, which drops its valids in the
same cycle, therefore got a response after a one-cycle register reset for
a transaction that it never had outstanding, and a cut write could clear
``ERROR`` or load ``CTRL`` from the bus.

Commit 0e4bf5d mends the slave. A write or a read is taken only at a
handshake, a register write counts only at a handshake edge that samples
the pin high, and the pin closes every ready and drops a pending response
at the edge that first samples it low. The registered copy still keeps the
port closed at the next edge, and the pipelined reset holds the slave from
edge 2, so the minimum length stays at one cycle. The stream port blocks
were read for the same pattern. Each takes a beat only at a handshake, and
each closes its port one edge after the pin, which the core reset's
minimum of 7 cycles covers, since the partner is still in reset then. They
were left as they are, and the Interface Specification, section 9.1, now
gives their closing edge.

The cluster bench's register cut sweep (0245848) cuts 168 accesses: a read, and writes to ``CTRL``, ``ERROR`` and ``STATUS``, with
register resets of 1, 2 and 3 cycles started from one cycle before the
access to five cycles after, with a master reset with the pin and one that
drops its valids one edge later. It was run as a run of its own,
``test=register_cut``, against the slave before and after the mend::

    before (f2a0920):  [18941] register_cut: 33 misses in 168 accesses cut by a register reset
                       BENCH FAIL
    after (0e4bf5d):   every run passes, register_cut with no miss (seeds 1 to 6)

The sign-off command's design check allows at most 12 bench runs, so the
sweep runs inside the reset run since b8e6998, where it again found no
miss::

    register cuts: 168 accesses, resets of 1 to 3 cycles from cycle -1 to 5 of each, 0 misses

With the master reset with the pin, the misses were 8 responses after the
reset and 9 writes that cleared ``ERROR``. With a master that drops its
valids one edge later, 16 more came from handshakes at the edge that
sampled the pin low. The run's ``CTRL`` check was seen to fail on a copy
of the mended slave with another ``ENGINE_EN`` reset value (159 misses).

2 Router checks that fail a stage
=================================

After detailed routing, after fill and after the top's scripted change,
the flow counted the router's violations and the wiring faults and only
printed them. A shared check now fails the stage when either count is not
zero, and also when the router's report is missing, cannot be read, or
does not hold as many violations as the router counted (712e339 and
c36b71d). It was seen to fail on a three-cell layout with one cell moved
after routing (12 violations and 10 wiring faults) and on made-up
reports, and to pass on a clean one. The counts of the clean run are
given in section 6.

3 Stage margins as sign-off reads the constraints
=================================================

Before the tree the flow reads 30 ps more setup uncertainty in the engine
and 40 ps more output delay on the top's egress outputs. The placement
stage's slack for the margin check was read with these allowances, so an
endpoint counted as landed when it lost up to 100 ps (engine) or 110 ps
(egress outputs) from placement to sign-off. Commit d1aff12 reads the
placement stage's slack against the constraints as sign-off reads them,
while the repairs keep their allowances, and the margin check fails a
stage file that does not state how it was read.

On the layouts of the clean run the figures are those of the following
table.

================= ============================ ============================
stage (margin)    engine                       top
================= ============================ ============================
placement (70 ps) 92.4% (99.4% with the        97.7% (98.8% with the
                  allowance)                   allowance on run 28's layout)
clock tree (45)   98.1%                        100.0%
global route (20) 98.5%                        98.9%
================= ============================ ============================

The engine misses the placement margin. The 76 endpoints that land more
than 70 ps below their placement slack lose 80 to 120 ps, of which about
50 ps come with the clock tree and 34 ps with global routing, and they
all keep 55 ps or more of setup at sign-off. Of them, 47 are the window's
output data registers (``u_window.u_output.out_data``), 13 the parse
aligner's line registers and 10 the staging pairs. Over all 1,000
endpoints the median loss is 34.5 ps and the 95th percentile 76.9 ps, and
the tree alone takes 35 ps at the median, 10 ps more than the 25 ps that
the Rhinoceros-DCMP Cluster Specification, section 6.6, gives it. The
miss is listed in ``signoff/pending`` and is open.

4 The top's ready paths on the new layout
=========================================

The first build of 0e4bf5d to d1aff12 gave a new top layout. Its
scripted change read the ready path into ``has_space`` at +3.1 ps of hold
against the reference register of its own session, while flat timing,
which picks each corner's register alone, read it at -0.8 ps and failed.
Commit 01e0c00 reads every step of the change against each corner's own
register, as the egress output step already did, and lets a ready path
spend setup down to its new hold slack below the 10 ps floor. On that
layout the change slowed ``has_space``'s last cell (``AO32x1``, LVT to
RVT), whose own reading went from 18.2 ps of setup and 1.1 ps of hold to
5.1 ps and 4.4 ps. The figures on the layout of that first build are
given in the following table.

============================== ===================== =====================
figure                         before 01e0c00        after 01e0c00
============================== ===================== =====================
top setup, sign-off (SS)       +13.1 ps              +4.6 ps
                               ``read_pointer[15]``  ``has_space``
top hold, sign-off (FF)        +1.9 ps ``has_space`` +3.4 ps, ingress
top flat setup (SS)            not read              +4.3 ps ``has_space``
top flat hold (FF)             -0.8 ps ``has_space`` +1.8 ps
                                                     ``read_pointer[0]``
============================== ===================== =====================

5 Mutant check again
====================

The top's all-modules mutant draw, a ``tool:`` row, was run alone on the
mended RTL (0e4bf5d) with ``signoff run signoff/dcmp_cluster.toml --only
mutants -j 4`` and its own output folder. The command (version 1.6d) took
686 s and gave 23 of 30 again, with the same survivors (0, 3, 4, 10, 13,
15 and 25) and the same note that the design is too large.

6 Clean run
===========

Both levels were rebuilt from a clean clone of commit b8e6998 by ``make
signoff SIGNOFF_OPTIONS=--record``, beside a CI run of the same commit for
its first 17 minutes, which passed. It took 2 hours 14 minutes and ended
with status 2, because the engine's placement margin failed; every other
script of the project passed::

    SIGNOFF PASS dcmp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 876 s
    SIGNOFF OPEN dcmp_cluster (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  dcmp_engine: place: 92.4% landed within 70 ps, 95% needed

A first start from a clean clone of 0245848 was stopped after the layouts,
because the sign-off command's design check allows at most 12 bench runs
and the register cut sweep had been added as a thirteenth. Commit b8e6998
runs the sweep inside the reset run, and the clean run was started again
from a new clone.

The router's checks found no violation and no wiring fault at any of the
places where they now fail a stage::

    route_detail (engine, top):   router violations: 0   wiring faults: 0
    final, after fill (both):     router violations: 0   wiring faults: 0
    eco (top):                    router violations: 0   wiring faults: 0

The figures against run 28 are given in the following table.

============================== ===================== =========================
figure                         run 28 (16d54fa)      run 29 (b8e6998)
============================== ===================== =========================
engine setup, hold             +55.0, +9.9 ps        +55.0, +9.9 ps
engine margins 70 / 45 / 20    99.4 / 98.1 / 98.5%,  92.4 / 98.1 / 98.5%,
                               with the allowance    without it
engine RC mean, within 8%      +2.85%, 98.9%         +2.85%, 98.9%
top setup, hold                +8.1, +3.6 ps         +4.6, +3.4 ps
top margins 70 / 45 / 20       98.8 / 99.8 / 99.5%,  97.7 / 100.0 / 98.9%,
                               with the allowance    without it
top RC mean, within 8%         +2.21%, 96.8%         +1.87%, 97.3%
top flat setup (SS)            +7.7 ps               +4.3 ps, ``has_space``
top flat hold (FF)             +0.8 ps               +1.8 ps
SLVT engine, top               20.96%, 8.71%         20.96%, 7.74%
IR drop engine, top (VDD)      0.22%, 0.59%          0.22%, 0.62%
power engine, top              112.1, 933.8 mW       112.1, 933.6 mW
top cells, synthesis, layout   43,174, 64,142        43,315, 63,850
============================== ===================== =========================

The engine is the same as in runs 27 and 28, cell for cell, and its
sign-off figures are the same. The top is a new layout, since its
synthesized netlist changed with the register slave. Its scripted change
slowed six cells for hold, one of them ``has_space``'s last cell, and no
egress output needed a faster cell (the worst read +38.9 ps with each
corner's own register). DRC and LVS are clean at both levels, on the
command's sample of windows, the top's mutant draw caught 23 of 30 again,
the resolved hand-off SDC files agree with the repository's within
0.01 ps at every port, all 68 scan chains shift, and the four-state reset
checks pass.

7 Weaknesses and what was not checked
=====================================

* The engine misses its placement stage margin (section 3).
* The ready paths' window is narrower than before: the top's worst setup
  at sign-off is +4.6 ps and its flat hold +1.8 ps, where run 28 had
  +8.1 ps and +0.8 ps.
* ``test=register_cut`` reads ``CTRL`` only after the reset, so the
  values that ``CTRL`` took from the bus for two cycles before the mend
  were not seen at the ports. It does not judge the slave's ports while
  the pin is low, and so checks that all five are low from the cycle after
  edge 0 only for one-cycle resets. It checks the acceptance edge after
  the reset only against the bench's handshake limit. It does not cut a
  master that holds ``bready`` or ``rready`` low, an address and data
  sent in different cycles, a read and a write together, an unmapped
  address, a core reset at the same time or a clear of ``ERROR.CHUNK``.
* The stream ports close one edge after the pin, which only the core
  reset's minimum of 7 cycles makes safe.
