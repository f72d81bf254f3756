# ----------------------------------------------------------------------
# eco.tcl    Engine change on its routed database
# ----------------------------------------------------------------------

# Setup and hold repair on the extracted wires, a few cells at a time
repair_timing -setup -setup_margin 0.0 -few_cells
repair_hold $routed_hold_margin
