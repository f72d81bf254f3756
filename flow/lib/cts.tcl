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

# Lead of each macro clock on its input registers
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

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
set cts_setup_margin 45.0
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Hold is repaired with the delay cells alone, at both corners. Every
# other buffer is barred for that step only.
set hold_cells [read_list $tech_dir/hold_cells.txt]
set other_buffers [lmap cell [get_lib_cells *] {
  set name [get_name $cell]
  if {![get_property $cell is_buffer] || $name in $hold_cells} continue
  set cell
}]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_use $other_buffers
read_constraints

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
# Delay cells in front of the macro inputs
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set macro_delay_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [driver_inst $iterm]
    while {$driver ne "NULL" && [[$driver getMaster] getName] in $hold_cells} {
      incr macro_delay_cells
      set driver [driver_inst [lindex [lmap pin [$driver getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
      }] 0]]
    }
  }
}
set all_delay_cells [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hold_cells} continue
  set inst
}]]
puts "delay cells: $all_delay_cells, of them on macro inputs: $macro_delay_cells"

report_design_area
foreach scene {slow fast} {
  puts "scene $scene"
  report_clock_skew -scenes $scene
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
