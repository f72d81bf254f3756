# ----------------------------------------------------------------------
# pdn.tcl    Engine power grid, M1 rails to M6 supply pins
# ----------------------------------------------------------------------

# Cell rows
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.216 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.224 -pitch 10.800 -offset 2.700
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Window macros
# The macro supply pins run across the macro on M4, every 0.768 um for
# each net, so M5 straps over the macro pick them up and join the M6
# straps of the core grid.
define_pdn_grid -name window -macro -cells $window_macro -halo 0
add_pdn_stripe -grid window -layer M5 -width 0.120 -spacing 0.216 -pitch 2.700 -offset 1.350
add_pdn_connect -grid window -layers {M4 M5}
add_pdn_connect -grid window -layers {M5 M6}

pdngen
