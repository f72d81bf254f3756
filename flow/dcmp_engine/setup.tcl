# ----------------------------------------------------------------------
# setup.tcl    Engine partition settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set target_utilization  0.52
set aspect_ratio        1.0
set window_macro        fakeram_256x128
set macro_columns       8
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054
set core_margin         1.080

# Core fixed at RTL freeze, in place of the one derived from utilization
set frozen_core         {258.768 258.660}

# Widths are multiples of 0.432 um, a whole number of sites and of the
# M3 and M5 track pitches, so that pins stay on the top's tracks.
set placement_grid      0.432

# Scan flops are counted exactly from the netlist. The clock tree, hold
# buffers on the macro inputs and timing repair are allowed 20% of the
# scanned cell area until a routed run measures them.
set growth_tree_repair  1.20

set pin_layer           M5
set pin_overflow_layer  M3
set pin_pitch           0.192
set port_band           10.800

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25.0
set macro_halo          2.160
set channel_density     40

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set supply_pin_layer    M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.60

# Wires are estimated from the technology set-up's per-layer values, as
# at the top (the Rhinoceros-DCMP Cluster Specification, section 8). In
# trial t1 of run 24 the engine estimated them from the kit's extraction
# rules instead (estimate_from_rules 1): every stage margin then passed,
# but the global-route estimate read the 1,000 worst setup paths 3.35%
# slow on the mean against a bound of 3%, hold at sign-off fell from 9.0
# to 4.5 ps, and the top built on that engine missed hold on its egress
# ready paths by 11.9 ps at the fast corner.
set estimate_from_rules 0

# The engine's global-route estimates take its own share of taken tracks
# for each layer (routed_track_shares, a list of layers and shares) in
# place of the technology set-up's one share; placement, the tree and the
# repairs before global routing keep the one share. The shares were
# fitted on the routed engine of run 24 by make
# measure-shares-dcmp_engine. With the one share, long nets through the
# macro channels read up to 27% more capacitance at sign-off than on the
# global routes, and only 88.3% of the 1,000 worst endpoints landed
# within 20 ps of their global-route slack (run 26). Built with these
# shares (trial t5 of run 26, and run 27), placement and the tree come out
# as with the one share and every stage margin passes. In trial t3 of run
# 25 the shares also set the clock wires' estimate in the tree, which then
# came out different and missed its own margin; they now serve the
# global-route estimates alone.
set routed_track_shares {M2 0.83 M3 0.58 M4 0.66 M5 0.57 M6 0.67}

set setup_margin        70.0
set port_buffer_cell    BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Nets longer than this, by the box of their pins, whose slack after the
# tree is under the slack limit, are routed on the upper layers alone
set long_net_length     60.0
set long_net_slack      150.0
set long_net_layers     M4-M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains         8
set scan_port_offset    0
set scan_port_side      north
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_enable_port    scan_en
