# ----------------------------------------------------------------------
# dcmp_engine.sdc    Engine partition constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# core_clk
# ======================================================================

set period 937.5

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Before the tree is built, setup holds 30 ps more for what the tree and
# the hold delay cells take later: on the layout of the closure trial B3
# (run 22), sign-off read the 1,000 worst endpoints 28 ps below their
# placement estimate at the median. Once the tree is built, and at
# sign-off, the uncertainty above stands alone. The placement stage margin
# is counted from slack read without the allowance (::pre_tree_allowance
# set to 0), against the same 28 ps.
if {(![info exists ::clock_tree_built] || !$::clock_tree_built) &&
    (![info exists ::pre_tree_allowance] || $::pre_tree_allowance)} {
  set_clock_uncertainty -setup [expr {28 + 30}] [get_clocks core_clk]
}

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

# The window macro has a typical view only, so it is timed at every corner
# with 10% on its delays in place of the 5% of the cells. Its setup and hold
# requirements both grow by 10% (hold 50 ps becomes 55 ps), because the
# timer takes the early derate for hold checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ======================================================================
# Port electrical environment
# ======================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ======================================================================
# Port budgets
# ======================================================================

# Engine ports are registered on both sides of the boundary. The outside
# takes 55% of the period and leaves 45% for the pin-to-flop and
# flop-to-pin paths inside. Times count from the mean clock arrival at the
# registers once the tree is built.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set budget [expr {0.55 * $period}]

# Distribution bus from the parser
set_input_delay  {*}$core -max $budget [get_ports {in_valid in_desc in_abort in_data[*]}]
set_input_delay  {*}$core -min 0       [get_ports {in_valid in_desc in_abort in_data[*]}]
set_output_delay {*}$core -max $budget [get_ports {in_credit in_free}]
set_output_delay {*}$core -min 0       [get_ports {in_credit in_free}]

# Output beats to the merge node
set_output_delay {*}$core -max $budget [get_ports {out_valid out_data[*] out_keep[*] out_last out_user[*]}]
set_output_delay {*}$core -min 0       [get_ports {out_valid out_data[*] out_keep[*] out_last out_user[*]}]
set_input_delay  {*}$core -max $budget [get_ports out_ready]
set_input_delay  {*}$core -min 0       [get_ports out_ready]

# Configuration and status
set_input_delay  {*}$core -max $budget [get_ports cfg_enable]
set_input_delay  {*}$core -min 0       [get_ports cfg_enable]
set_output_delay {*}$core -max $budget [get_ports sts_busy]
set_output_delay {*}$core -min 0       [get_ports sts_busy]

# Reset from the top's reset pipeline
set_input_delay  {*}$core -max $budget [get_ports core_rst_n]
set_input_delay  {*}$core -min 0       [get_ports core_rst_n]

# Scan
set_input_delay  {*}$core -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0       [get_ports {scan_out[*]}]
