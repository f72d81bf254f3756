# ----------------------------------------------------------------------
# setup.tcl    Cluster top settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------
# The top reads the routed engine's abstract and its timing view of each
# corner, written with that corner alone, so that the tree clocks every
# engine's core_clk by that corner's insertion delay.
set engine_master       dcmp_engine
set engine_views        $::env(ENGINE_VIEWS_DIR)
set engine_lef          $engine_views/dcmp_engine.lef
lappend extra_lefs      $engine_lef
dict set extra_libs slow [list $engine_views/dcmp_engine_slow.lib]
dict set extra_libs fast [list $engine_views/dcmp_engine_fast.lib]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set die_ratio           [expr {5.0 / 3.0}]
set engine_columns      4

# 27 steps of the placement grid, the widest channel under 12 um
set engine_channel      11.664
set spine_height        100.0
set edge_margin         20.0
set site_name           asap7sc7p5t
set row_height          0.270
set core_margin         1.080
set placement_grid      0.432

set ingress_depth       30.0
set egress_depth        40.0
set register_width      60.0
set register_depth      30.0

set hor_pin_layers      {M4 M6}
set ver_pin_layers      {M5 M3}

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25.0
set macro_halo          1.080
set row_density         10

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Bumps of the chip's array over the cluster: 16 um square pads on M9,
# each rail's bumps 50 um apart in both directions, the two rails offset
# by 25 um. The M9 straps run under the bump columns, the M8 straps
# under the bump rows.
set bump_pitch          50.0
set bump_size           16.0
set bump_offset         25.0
set supply_pin_layer    M9

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set signal_layers       M2-M7

# The tree runs on the two top signal layers, whose lower resistance
# shortens the trunk from the clock pin to the engines.
set clock_layers        M6-M7
set place_density       0.60
set setup_margin        70.0
set port_buffer_cell    BUFx4_ASAP7_75t_R

# Output port buffers move beside the logic that drives them. Left at the
# pin, an egress buffer is reached by a weak multiplexer over about 40 um
# (run 22). Input port buffers stay at their pins: moved inward, they
# left 58 ingress endpoints short of hold at sign-off.
set port_buffers_at_logic output

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains         4
set scan_port_offset    0
set scan_port_side      south
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_enable_port    scan_en
