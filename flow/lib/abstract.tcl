# ----------------------------------------------------------------------
# abstract.tcl    Block abstract and timing view for the level above
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_detail

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# Every routing layer of the block is closed to the level above, also
# where the placed block has no wires yet, so that only the block pins
# and the supply straps stay open.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
foreach layer $abstract_layers {
  create_obstruction -layer $layer -region [list \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

# Timing view at the slow corner, ideal clocks before the tree
estimate_parasitics -placement
write_timing_model -corner slow $abstract_dir/${design}_slow.lib
