# ----------------------------------------------------------------------
# cts.tcl    Clock tree, early macro clocks and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_detail
source $flow_dir/$design/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $stage_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on the layer that carries them, well below
# the set-up's average wire resistance.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# The early-clocked macros get a clock latency on their clock pins that
# lies early_clock_latency off the registers', and the tree builds it as
# skew, at the slow corner.
proc clock_pins {names} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set early_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} continue
  $inst getName
}]
set early_clock_pins [clock_pins $early_macros]
if {[llength $early_clock_pins]} {
  set_clock_latency $early_clock_latency $early_clock_pins
}

# The router's own option that builds pin latency as skew comes from the
# tool's make include.
set clock_skew_options $::env(CLOCK_SKEW_OPTIONS)
set clock_cells [read_list $tech_dir/cts_cells.txt]
clock_tree_synthesis -buf_list $clock_cells -max_skew $clock_max_skew {*}$clock_skew_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt

# ----------------------------------------------------------------------
# Clocks that follow another
# ----------------------------------------------------------------------
# A clock of the same source as a later clock, whose registers exchange
# data with that clock's, gets buffers at its root until the mean clock
# arrival at its registers meets the later clock's, at the slow corner.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_register_arrival {clock scene} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    clock_arrival $pin $scene
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

foreach {follower leader} $following_clocks {
  set target [mean_register_arrival $leader slow]
  set port   [lindex [get_property [get_clocks $follower] sources] 0]
  set root   [$block findNet [get_full_name $port]]
  set port_box [[lindex [$root getBTerms] 0] getBBox]
  set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) + 2.0}]]
  set stages 0
  while {[mean_register_arrival $follower slow] < $target - $follow_tolerance} {
    if {[incr stages] > 100} {
      error "$follower does not reach $leader with 100 buffers at its root"
    }
    insert_buffer -buffer_cell [lindex $clock_cells 0] -net [get_nets [$root getName]] -location $location \
      -buffer_name ${follower}_delay
    estimate_parasitics -placement
  }
  puts "$follower: $stages buffers at the root, registers at [format %.1f [mean_register_arrival $follower slow]] ps\
    against [format %.1f $target] ps of $leader"
}

# Lead of each macro clock on its input registers
proc input_register_arrival {pin scene} {
  set macro  [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set arrivals [lmap start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_clock] != 1 || [get_cells -of_objects $start] eq $macro} continue
    clock_arrival $start $scene
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set lead_report [open $report_dir/cts_macro_clocks.rpt w]
puts $lead_report [format "%-40s %10s %10s %10s %10s" pin registers_fast macro_fast lead_fast lead_slow]
foreach pin $early_clock_pins {
  set registers [input_register_arrival $pin fast]
  set macro     [clock_arrival $pin fast]
  set lead_slow [expr {[input_register_arrival $pin slow] - [clock_arrival $pin slow]}]
  puts $lead_report [format "%-40s %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $registers $macro \
    [expr {$registers - $macro}] $lead_slow]
}
close $lead_report

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Port delays count from the mean register clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
source $flow_dir/lib/repair_cells.tcl

set cts_setup_margin 45.0
repair_design_all_modes
repair_timing -setup -setup_margin $cts_setup_margin

# Hold at both corners, with the delay cells
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_delay_cells

report_design_area
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] -filter "direction == input"]
if {[llength $macro_inputs]} {
  report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 10 -endpoint_path_count 1 \
    > $report_dir/cts_macro_hold.rpt
}
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report_dir/cts_latency.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage cts
