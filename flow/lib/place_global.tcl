# ----------------------------------------------------------------------
# place_global.tcl    Global placement and scan stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement
global_placement -timing_driven -density $place_density

# Scan chains from the first placement, then placed again around them
source $flow_dir/lib/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Constraints, macros and supplies
source $flow_dir/lib/flow_checks.tcl

save_stage place_global
