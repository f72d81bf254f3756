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
set_wire_estimates

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Long late nets
# ----------------------------------------------------------------------
# Long nets on late paths are kept to the upper layers that the level
# names. Left free, such a net of about 100 um through a macro channel was
# routed mostly on M3 and jogged between its tracks with a via every one
# or two microns, so its extracted resistance was about twice the
# global-route estimate. A level without these settings routes every net
# on all its layers.
if {[info exists long_net_length]} {
  source $::env(NET_LAYERS_SCRIPT)
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) < $long_net_length} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property [get_pins $name] slack_max]
      if {$slack ne "" && $slack < $long_net_slack} {
        lappend long_nets [get_nets -of_objects [get_pins $name]]
      }
    }
  }
  puts "long late nets kept to $long_net_layers: [llength $long_nets]"
  keep_nets_on_layers $long_nets $long_net_layers
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The layers keep their whole capacity. The routes end with no overflow,
# and detailed routing closes on them without a reserve.
global_route -congestion_report_file $report_dir/route_global_congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
set route_setup_margin 20.0
set_wire_estimates global_routing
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
