# ----------------------------------------------------------------------
# clock.tcl    Cluster top clock tree settings
# ----------------------------------------------------------------------

# Tree. Each engine's core_clk pin is a sink whose insertion delay at each
# corner comes from that corner's timing view of the engine, so the tree
# clocks it that much ahead of the top's registers.
set clock_wire_layer     M7
set clock_max_skew       30.0

# The flow can hang the engines and the top's registers on two trunks
# from the clock pin, each with a tree of its own, and delay the registers
# on their trunk to the engines' inner clock (block_trunks 1, with
# trunk_tolerance in ps). Trial t8 of run 26 built the top so: the
# registers' tree came out 455 to 466 ps deep and 11 buffers on their trunk
# met the engines within 1 ps, but the top then missed hold by 1.9 ps at
# the ingress, its stage margin after global routing fell to 51.8% on the
# egress outputs, and flat timing found two engines whose boundary
# registers lay beyond the skew bar. The top keeps one tree.
set block_trunks         0
set trunk_tolerance      10.0

# No macro of the top is clocked ahead of its registers
set early_clock_masters  {}
set early_clock_latency  0.0

# The register slave's clock follows core_clk, which the engines'
# insertion delay holds late, so that the paths between the two domains
# see no more skew than within one.
set following_clocks     {csr_clk core_clk}
set follow_tolerance     10.0

# Hold repair before detailed routing keeps the routed margin below and
# 4 ps more for the spread of the global-route estimate, as in the engine.
# With 5 ps here, the repair on routed wires put 177 delay cells in after
# the last estimate (trial t13 of run 27); with 12 ps it put in 2 or 3
# (trials t15 and t16). The margin also keeps a few picoseconds in hand
# for flat timing with the engines.
set hold_margin          12.0

# Setup slack that hold repair leaves at every endpoint: the 20 ps margin
# of the global-route stage
set hold_setup_margin    20.0

# The ingress ports' buffers keep their size in hold repair, which puts
# delay cells in behind them instead. Sized into a delay cell, an ingress
# port buffer drives its tens of micrometres of wire along the west edge
# with the weakest drive, so that its delay rests on a wire capacitance
# that the global routes put up to 40% above the extraction (run 22). The
# egress ready input is left to the repair: its paths to the read pointer
# meet setup and hold in a narrow window, and a kept buffer there left
# hold 0.8 ps short in flat timing at the fast corner.
set hold_keeps_port_buffers {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}

# On extracted wires the sign-off extraction read hold up to 6 ps worse
# than the router's own at endpoints under 15 ps, so the repair on
# routed wires keeps 8 ps in hand.
set routed_hold_margin   8.0
