# ----------------------------------------------------------------------
# route_global.tcl    Global routing, repair on global routes, antennas
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
source $flow_dir/$design/clock.tcl

set report_dir $stage_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The layers keep their whole capacity. The routes end with no overflow,
# and detailed routing closes on them without a reserve.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/route_global_congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
set route_setup_margin 20.0
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $flow_dir/lib/repair_cells.tcl

global_route -start_incremental
repair_design_all_modes
repair_timing -setup -setup_margin $route_setup_margin

# Hold at both corners, with the delay cells
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_global_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check must find
# nothing. A finding would mean that rules came in, and the stage stops.
set antenna_faults [check_antennas -report_file $report_dir/route_global_antennas.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations on the global routes"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_delay_cells
report_design_area
report_clock_latency > $report_dir/route_global_latency.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $report_dir/route_global_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $report_dir/route_global_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.rpt

save_stage route_global
write_guides $stage_dir/route_global.guide
