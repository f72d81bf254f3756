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

# Slew, capacitance and fanout
repair_design

# Setup, with the placement stage margin
repair_timing -setup -setup_margin $setup_margin

global_connect
report_design_area
report_worst_slack -max
report_tns -max

save_stage place_repair
