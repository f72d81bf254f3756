======================================
Run 15: Flat Timing on the Top's Clock
======================================

1 Cause
=======

In run 14 the top's port paths missed in flat timing while the top's own
sign-off met them. The top's constraints count each port budget from the
register nearest the mean clock arrival. At the top's own sign-off each
engine is a timing view, so that mean covers the top's 12,205 registers
alone. The flat session also counted the engines' registers, which are
clocked later, so the reference moved and every port window shifted.

2 Fix
=====

The flat script now reads a copy of the top's constraints in which the
reference is chosen among the top's own registers, with macros and clock
gates left out. Each session prints the register that it chose. The
engines' paths and the skew of the boundary registers are timed as before.
The same session on the same inputs as run 14 (the top's ECO layout at
f8dd137, the engine of run 12) gave the following figures.

======= ======= ============== ========== ========== ========== =========================================
mode    corner  check          run 14     run 15     sign-off   worst endpoint (run 15)
======= ======= ============== ========== ========== ========== =========================================
func    SS      top setup      -11.5 ps   +5.1 ps    +5.1 ps    ``u_egress_stage.read_pointer[9]``
func    SS      top hold       +10.1 ps   +19.8 ps   +19.8 ps   ``g_column[1]`` east data, scan input
func    FF      top setup      +109.6 ps  +121.2 ps  +121.6 ps  ``u_egress_stage.read_pointer[9]``
func    FF      top hold       -4.2 ps    +7.4 ps    +7.4 ps    ``g_column[1]`` east data, scan input
func    SS      engine setup   +59.6 ps   +59.6 ps   +60.0 ps   ``u_engine_4`` parse build
func    FF      engine hold    +5.5 ps    +5.5 ps    +5.4 ps    ``u_engine_1`` line assembly
shift   SS, FF  both levels    FF miss    met        met
======= ======= ============== ========== ========== ========== =========================================

Every mode and corner passes, and the top's figures now equal its own
sign-off within 0.4 ps. The reference register read 667.5 ps at the slow
corner and 432.4 ps at the fast one, equal to the mean of the top's
registers within 0.1 ps. The boundary registers of every engine instance
stay within the 30 ps bar, the worst at 20.5 ps (``u_engine_1``, slow).

3 Not checked
=============

The session did not compare its chosen reference register with the one that
the top's own sign-off chose, only the resulting slack. The shift mode's
setup figures differ from sign-off by up to 27 ps on scan outputs, whose
10% budget leaves over 4 ns of slack in both.
