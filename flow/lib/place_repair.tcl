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
