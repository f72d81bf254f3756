# ----------------------------------------------------------------------
# clock.tcl    Engine clock tree settings
# ----------------------------------------------------------------------

# Tree
set clock_wire_layer     M5
set clock_max_skew       30.0

# The window macros are clocked ahead of the registers that drive their
# inputs, so that their 55 ps input hold (the typical view's 50 ps with
# the derate) is met with few delay cells. Their read path gains the same
# time. The tree builds the latency at the slow corner, and 90 ps there
# give about 40 ps at the fast corner, where hold binds.
set early_clock_masters  fakeram_256x128
set early_clock_latency  -90.0

# The engine has one clock
set following_clocks     {}
set follow_tolerance     10.0

# Hold repair keeps a few picoseconds in hand, because hold inside the
# engine reads worse in flat timing with the top than alone.
set hold_margin          5.0

# On extracted wires the sign-off extraction read hold up to 12 ps worse
# than the router's own at single endpoints (a gated branch with a long
# root net), and 6 ps at the 99th percentile, so the repair on routed
# wires keeps 12 ps in hand.
set routed_hold_margin   12.0
