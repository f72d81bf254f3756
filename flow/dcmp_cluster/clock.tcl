# ----------------------------------------------------------------------
# clock.tcl    Cluster top clock tree settings
# ----------------------------------------------------------------------

# Tree. Each engine's core_clk pin is a sink whose insertion delay at each
# corner comes from that corner's timing view of the engine, so the tree
# clocks it that much ahead of the top's registers.
set clock_wire_layer     M7
set clock_max_skew       30.0

# No macro of the top is clocked ahead of its registers
set early_clock_masters  {}
set early_clock_latency  0.0

# The register slave's clock follows core_clk, which the engines'
# insertion delay holds late, so that the paths between the two domains
# see no more skew than within one.
set following_clocks     {csr_clk core_clk}
set follow_tolerance     10.0

# Hold repair keeps a few picoseconds in hand for flat timing with the
# engines.
set hold_margin          5.0

# On extracted wires the sign-off extraction read hold up to 6 ps worse
# than the router's own at endpoints under 15 ps, so the repair on
# routed wires keeps 8 ps in hand.
set routed_hold_margin   8.0
