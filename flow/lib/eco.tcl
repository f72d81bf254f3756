# ----------------------------------------------------------------------
# eco.tcl    Scripted change on a routed database
# ----------------------------------------------------------------------

# The routed database of the frozen design is read from its own folder
# and left as it is. The changed layout goes to the ECO folder.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/clock.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $source_dir/final.spef

set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/lib/repair_cells.tcl

# ----------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc signal_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net getName
  }
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
}

global_route -start_incremental
source $flow_dir/$design/eco.tcl

# Cells that kept their master and place stay where they are, and new or
# resized cells are legalized around them.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, moved or went away lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [cell_state $inst]} {
    lappend touched {*}[signal_nets $inst]
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 1]
    }
  }
  dict unset before $name
}
dict for {name state} $before {
  lappend touched {*}[lindex $state 1]
}
set rewired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $rewired lost their wires"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ----------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
set filler_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend filler_cells [$master getName]
    }
  }
}
filler_placement $filler_cells
check_placement -verbose
global_connect

check_routed_wires $report_dir/eco_drc.rpt

# ----------------------------------------------------------------------
# ECO database, netlist and parasitics
# ----------------------------------------------------------------------
save_stage final
set physical_cells [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
  $master getName
}]]
write_verilog -remove_cells $physical_cells $stage_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/eco_hold.rpt
