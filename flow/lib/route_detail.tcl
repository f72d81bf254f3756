# ----------------------------------------------------------------------
# route_detail.tcl    Detailed routing on the global route guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage route_global
source $flow_dir/$design/clock.tcl

set report_dir $stage_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $stage_dir/route_global.guide
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_detail_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
# Hold and setup are read from an extraction of the routed wires. Cells
# that the repair adds or resizes are legalized, and their nets routed
# again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

source $flow_dir/lib/repair_cells.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -few_cells
repair_hold $routed_hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_detail_drc.rpt -verbose 1

check_routed_wires $report_dir/route_detail_drc.rpt

# The database is saved ahead of the extraction, which drops the router's
# patches.
save_stage route_detail

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_delay_cells
report_clock_latency > $report_dir/route_detail_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $report_dir/route_detail_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $report_dir/route_detail_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/route_detail_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_detail_electrical.rpt
