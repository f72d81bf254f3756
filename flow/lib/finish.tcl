# ----------------------------------------------------------------------
# finish.tcl    Antennas, fill, final database, netlist and parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage route_detail

set report_dir $stage_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check must find
# nothing on the routed wires.
set antenna_faults [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations on the routed wires"
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Every free site gets a decap or filler cell. The decap cells' M1 can
# break spacing to the routed wires, so the routed wires are checked again.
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

check_routed_wires $report_dir/final_drc.rpt

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
# The database and DEF are written ahead of the extraction, which drops
# the router's patches.
save_stage final

# Taps and fill have no timing view, so the netlist leaves them out
set physical_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
  $master getName
}]]
write_verilog -remove_cells $physical_cells $stage_dir/final.v

# ----------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
source $flow_dir/lib/repair_cells.tcl
report_delay_cells
report_design_area
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] -filter "direction == input"]
if {[llength $macro_inputs]} {
  report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 10 -endpoint_path_count 1 \
    > $report_dir/final_macro_hold.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency > $report_dir/final_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $report_dir/final_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $report_dir/final_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
