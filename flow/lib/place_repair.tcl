# ----------------------------------------------------------------------
# place_repair.tcl    Electrical and setup repair on the placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_global

set_routing_layers -signal $signal_layers -clock $clock_layers

# Regions have placed their groups. Repair buffers join no group, and the
# legalizer would move those that land in a region far out of it, so the
# regions go before the repair.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement

# Port buffers
# The buffer command leaves out ports under case analysis, so the scan
# enable gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer_cell
insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $scan_enable_port]] \
  -buffer_name port_buffer_$scan_enable_port

# A port buffer stands at its pin. A level that names directions in
# port_buffers_at_logic moves each port buffer of those directions with at
# most four cells on its logic side to their centre, so that the wire
# across the pin margin is driven by the port buffer rather than by a
# small logic cell, whose delay would rest on that wire's estimate.
if {[info exists port_buffers_at_logic] && [llength $port_buffers_at_logic]} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string tolower [$bterm getIoType]] ni $port_buffers_at_logic} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} continue
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    if {![get_property [lindex [get_lib_cells [[$buffer getMaster] getName]] 0] is_buffer]} continue
    set logic_net NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
        set logic_net [$iterm getNet]
      }
    }
    if {$logic_net eq "NULL"} continue
    set cells [lmap iterm [$logic_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm getInst
    }]
    if {![llength $cells] || [llength $cells] > 4} continue
    if {[llength [lmap cell $cells { if {![[$cell getMaster] isBlock]} continue; set cell }]]} continue
    set x 0
    set y 0
    foreach cell $cells {
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    $buffer setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
    incr moved
  }
  puts "port buffers: $moved moved beside their logic"
}
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design_all_modes

# Setup, with the placement stage margin
repair_timing -setup -setup_margin $setup_margin

global_connect
report_design_area
report_worst_slack -max
report_tns -max

save_stage place_repair
