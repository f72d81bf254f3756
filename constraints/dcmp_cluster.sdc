# ----------------------------------------------------------------------
# dcmp_cluster.sdc    Cluster top constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# Both clocks come from one source with rising edges aligned, so their
# paths are timed as synchronous.
set core_period 937.5
set csr_period  1875

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk  -period $csr_period  [get_ports csr_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks csr_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk csr_clk}]

# Paths between the two clocks carry the larger setup uncertainty in both
# directions, since the jitter of csr_clk counts at either end.
set_clock_uncertainty -setup 56 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -setup 56 -from [get_clocks csr_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  8  -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -hold  8  -from [get_clocks csr_clk]  -to [get_clocks core_clk]

# ======================================================================
# Mode
# ======================================================================

# Functional mode: the scan enable is held low, so every scan flop takes
# its functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# On-chip variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ======================================================================
# Port electrical environment
# ======================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ======================================================================
# Port budgets
# ======================================================================

# Times count from the mean clock arrival at the registers once the tree
# is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set csr  [at_mean_arrival csr_clk]

# Before the tree is built, the egress outputs' setup budget holds 40 ps
# more. Without a tree the budgets count from the ideal clock edge; once
# it is built they count from a reference register at the mean arrival,
# and the derates act on about 650 ps of latency at both ends of a port
# path, of which only the part that the port's register shares with the
# reference register is credited. On the layout of run 26, sign-off read
# the egress outputs 47 ps below their placement estimate at the median,
# and hold delay cells that the repair after the tree put on those outputs
# then took them past the placement stage margin. Once the tree is built,
# and at sign-off, the budgets below stand alone. The placement stage
# margin is counted from slack read without the allowance
# (::pre_tree_allowance set to 0), against these same budgets. The ingress
# and the egress ready input keep theirs: with 40 ps more before the tree,
# the repair on placement made the ready paths so fast that hold missed on
# them by 10.4 ps at sign-off (trial t11 of run 27).
if {(![info exists ::clock_tree_built] || !$::clock_tree_built) &&
    (![info exists ::pre_tree_allowance] || $::pre_tree_allowance)} {
  set egress_allowance 40
} else {
  set egress_allowance 0
}

# Ingress, 45% of core_clk
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core -max 420 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# Egress, 65% of core_clk
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tid[*] m_axis_tuser[*]}]
set_output_delay {*}$core -max [expr {609 + $egress_allowance}] $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs
set_input_delay  {*}$core -max 609 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0   [get_ports m_axis_tready]

# Register slave on csr_clk
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay  {*}$csr -max 750 $axil_inputs
set_input_delay  {*}$csr -min 0   $axil_inputs
set_output_delay {*}$csr -max 750 $axil_outputs
set_output_delay {*}$csr -min 0   $axil_outputs

# Resets. The core reset comes from the chip's reset synchronizer beside
# the south edge, so a quarter of core_clk is outside and the rest carries
# it along the spine to the port blocks at the west and east edges. The
# register reset keeps half of csr_clk.
set_input_delay  {*}$core -max [expr {0.25 * $core_period}] [get_ports core_rst_n]
set_input_delay  {*}$core -min 0                           [get_ports core_rst_n]
set_input_delay  {*}$csr  -max [expr {0.5 * $csr_period}]  [get_ports csr_rst_n]
set_input_delay  {*}$csr  -min 0                           [get_ports csr_rst_n]

# Scan, a tenth of core_clk. Scan data carries nothing in this mode, since
# scan_en is held low, but the engines' timing views keep their scan_in arcs
# because a view has no mode. The ports stay timed, with the short budget of
# a tester that holds them, so that no exception is needed.
set_input_delay  {*}$core -max [expr {0.1 * $core_period}] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0                           [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0                           [get_ports {scan_out[*]}]
