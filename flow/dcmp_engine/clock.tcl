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

# Hold repair before detailed routing keeps the routed margin below and
# 4 ps more for the spread of the global-route estimate, so that the
# repair on routed wires finds few endpoints left. With 5 ps here, it
# found about 4,100 endpoints between 5 and 12 ps and put a delay cell on
# each after the last estimate, which took up to 80 ps of setup slack on
# the last nets into the output register that no stage estimate saw.
set hold_margin          16.0

# Hold inside the engine also reads worse in flat timing with the top
# than alone, which both margins cover.
#
# On extracted wires the sign-off extraction read hold up to 12 ps worse
# than the router's own at single endpoints (a gated branch with a long
# root net), and 6 ps at the 99th percentile, so the repair on routed
# wires keeps 12 ps in hand.
set routed_hold_margin   12.0

# Setup slack that hold repair leaves at every endpoint: the 20 ps margin
# of the global-route stage and 10 ps for the spread of the extraction
set hold_setup_margin    30.0
