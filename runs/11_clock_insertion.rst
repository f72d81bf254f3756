==================================
Run 11: Clock Insertion of the Top
==================================

1 Run
=====

The top missed setup at the slow corner on the egress queue's pointer and
occupancy flops, which ``m_axis_tready`` reaches (run 09). Four builds of
both levels were made from commit 4386f66 (``make route-engine
route-cluster``), each with one set of clock tree settings changed in its
checkout, and compared on the flow's final timing report of each level. The
settings of the last row were committed as ef80e6b. These figures come from
the router's own extraction, not from the sign-off command, which judges
ef80e6b in runs 12 and 13.

2 Cause
=======

The budget of ``m_axis_tready`` counts from the mean clock arrival at the
top's registers, and the 5% derates apply to that arrival, late on the launch
side and early on the capture side. With the top's registers at 814 ps at
the slow corner (mean over 12,205 register clock pins, on the router's
extraction), the launch clock of the input read 868 ps and the capture clock
759 ps. The two corners close the window from both sides. Setup at the slow
corner leaves at most 175 ps for the path, and hold at the fast corner needs
at least 72 ps with the flow's margin, which the path's cells stretch to
about 180 ps at the slow corner. Trading hold margin for setup cannot close
it. The tree itself was balanced within 3.4 ps (standard deviation), so the
insertion delay was the only lever.

The top's registers are balanced to the engines' own registers, so their
arrival is the trunk to the engine clock pins plus the engine's insertion.
The trace of one register showed 25 LVT buffers, 416 ps of them in the trunk
to the engine pins' depth.

3 Result
========

The four builds are compared in the following table. The clock arrivals are
those of the worst ``m_axis_tready`` setup path, at the slow corner.

=================== =============== ========== ========== ========== ========== ===============
clock cells         top clock       launch     capture    top setup  top hold   engine max
                    layers          clock      clock      WNS        WNS        insertion, SS
=================== =============== ========== ========== ========== ========== ===============
LVT (before)        M4 to M7        868.5 ps   759.4 ps   -16.4 ps   +4.9 ps    425.7 ps
LVT                 M6 and M7       807.0 ps   710.9 ps   -17.7 ps   +8.1 ps    425.7 ps
SLVT                M4 to M7        675.8 ps   593.8 ps   +0.3 ps    +1.2 ps    361.8 ps
SLVT (committed)    M6 and M7       680.3 ps   601.6 ps   +2.1 ps    +8.1 ps    361.8 ps
=================== =============== ========== ========== ========== ========== ===============

With SLVT clock cells the mean register arrival of the top fell from 814.4 ps
to 642.7 ps at the slow corner and from 487.7 ps to 411.6 ps at the fast
corner, and the derate's gap between launch and capture from 109 ps to 79 ps.
The engine's setup slack in the flow rose from +28.2 ps to +50.9 ps and its
hold stayed at +11.5 ps. The top's clock on M6 and M7 alone changed the
insertion by about 60 ps and did not close the miss, but with SLVT cells it
left the top's hold at +8.1 ps in place of +1.2 ps, which the sign-off
extraction needs (the routed hold margin of 8 ps), so both settings were kept.

The SLVT share measured on the committed settings (``make measure-vt``) is
21.63% in the engine and 17.99% at the top, against 32%.

4 Not checked
=============

The three experimental builds were not judged by the sign-off command, and
their databases were not kept. The power cost of the SLVT clock cells is read
in the sign-off runs that follow.
