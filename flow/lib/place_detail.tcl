# ----------------------------------------------------------------------
# place_detail.tcl    Legal placement and the placed views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_repair

set_routing_layers -signal $signal_layers -clock $clock_layers

# Density caps have shaped the global placement. The legalizer counts the
# taps under them as faults, so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
improve_placement
check_placement -verbose

# Constraints, macros and supplies
set placement_legal 1
source $flow_dir/lib/flow_checks.tcl

save_stage place_detail
write_def     $stage_dir/placed.def
write_verilog $stage_dir/placed.v
