==================================
Run 14: Flat Timing at f8dd137
==================================

1 Run
=====

The project's flat timing (``make measure-flat``) read the top's sign-off
netlist and extraction of the ECO layout (a sign-off run with ``--only
slack`` on f8dd137) and the engine's netlist of run 12 with a fresh sign-off
extraction of the same layout (``--only parasitics``), each engine instance
annotated by its own copy. Each mode and corner ran in a session of its own.
The first two attempts stopped on 43 and then 32 nets without parasitics.
These were unused full-adder carry outputs, which have no net, or a net
without loads, but look loaded through the cell's own arc to its sum output.
The script now passes such outputs by.

2 Result
========

Paths inside the engines, and the paths across the engine ports, meet in
every mode and corner, and the boundary registers of every instance are
within the 30 ps bar. The top's port paths miss by up to 11.5 ps, as given in
the following table (flat figure against the level's own sign-off figure).

======= ======= ======================= ========== ========== ==================================
mode    corner  check                   flat       sign-off   worst endpoint
======= ======= ======================= ========== ========== ==================================
func    SS      top setup               -11.5 ps   +5.1 ps    ``u_egress_stage.read_pointer[9]``
func    SS      engine setup            +59.6 ps   +60.0 ps   ``u_engine_4`` parse build
func    FF      top hold                -4.2 ps    +7.4 ps    ``m_axis_tdata[447]``
func    FF      engine hold             +5.5 ps    +5.4 ps    ``u_engine_1`` line assembly
shift   SS      top and engine          met        met
shift   FF      top hold                -4.2 ps    +7.4 ps    ``m_axis_tdata[447]``
======= ======= ======================= ========== ========== ==================================

The engines' figures agree with their own sign-off within 0.4 ps. Every
miss is on a top port path (``m_axis_tready`` in, ``m_axis_tdata`` out),
whose budget counts from the mean register clock arrival. The flat session
takes that mean over the engines' registers too. The registers on both
sides of the engine ports read about 672 ps at the slow corner in the flat
session, against a mean of about 643 ps over the top's registers alone (run
11), so the reference moves and the port windows shift by 10 to 17 ps. This cause was reasoned from the
figures; the reference pins of the two sessions were not compared.

3 Not checked
=============

Whether the port budgets should count from the top's registers alone in a
flat run was not settled. The shift mode's fast-corner miss is the same
output hold path as in the functional mode.
