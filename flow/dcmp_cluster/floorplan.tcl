# ----------------------------------------------------------------------
# floorplan.tcl    Cluster die, engine rows, spine and pin edges
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# ----------------------------------------------------------------------
# Die from the engine size
# ----------------------------------------------------------------------
set engines [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} continue
  $inst getName
}]
set engines [lsort -dictionary $engines]
if {[llength $engines] != 2 * $engine_columns} {
  error "floorplan: [llength $engines] engines, expected [expr {2 * $engine_columns}]"
}
set engine_master_object [[$block findInst [lindex $engines 0]] getMaster]
set engine_width  [expr {[$engine_master_object getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master_object getHeight] / double($dbu)}]

# The rows of engines set the width, the two engines and the spine the
# height. The die is then widened or heightened to 5:3, the extra
# height going to the spine.
set row_width  [expr {$engine_columns * $engine_width + ($engine_columns - 1) * $engine_channel}]
set die_width  [expr {$row_width + 2 * $edge_margin}]
set die_height [expr {2 * $engine_height + $spine_height + 2 * $edge_margin}]
if {$die_width < $die_ratio * $die_height} {
  set die_width [expr {$die_ratio * $die_height}]
} else {
  set spine_height [expr {$die_width / $die_ratio - 2 * $engine_height - 2 * $edge_margin}]
}
set die_width    [snap $die_width $placement_grid]
set die_height   [snap [expr {$die_width / $die_ratio}] [expr {2 * $row_height}]]
set spine_height [expr {$die_height - 2 * $engine_height - 2 * [snap $edge_margin [expr {2 * $row_height}]]}]
set west_margin  [snap [expr {($die_width - $row_width) / 2}] $placement_grid]

puts "die: engine [format %.3f $engine_width] x [format %.3f $engine_height] um, channel $engine_channel um"
puts "die: [format %.3f $die_width] x [format %.3f $die_height] um, spine [format %.3f $spine_height] um"

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------
# Engine e sits in column e mod 4 and row e / 4. The south row is R0
# with its port edge facing north, the north row is mirrored (MX) so
# that its port edge faces south across the spine.
set edge_margin  [snap $edge_margin [expr {2 * $row_height}]]
set spine_bottom [expr {$edge_margin + $engine_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
foreach name $engines {
  set engine [lsearch -exact $engines $name]
  set column [expr {$engine % $engine_columns}]
  set x [expr {$west_margin + $column * ($engine_width + $engine_channel)}]
  if {$engine < $engine_columns} {
    place_macro -macro_name $name -location [list $x $edge_margin] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  }
}
set middle_channel [expr {$west_margin + 2 * $engine_width + 1.5 * $engine_channel}]

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------
# Ports in order along one edge, centred on a point, alternating between
# two layers at the slot pitch.
proc place_edge {ports edge centre slot layers} {
  global die_width die_height
  set count [llength $ports]
  set start [expr {$centre - $slot * ($count - 1) / 2.0}]
  set index 0
  foreach port $ports {
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$start + $index * $slot}]
    switch $edge {
      west  {set location [list 0 [track_near $layer $position y]]}
      east  {set location [list $die_width [track_near $layer $position y]]}
      south {set location [list [track_near $layer $position x] 0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Ingress on the west edge and egress on the east edge, within the spine
set ingress [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus_bits s_axis_tkeep*] [bus_bits s_axis_tdata*]]
set egress  [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus_bits m_axis_tid*] [bus_bits m_axis_tuser*] \
  [bus_bits m_axis_tkeep*] [bus_bits m_axis_tdata*]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set spine_slot   [expr {($spine_height - 4.0) / max([llength $ingress], [llength $egress])}]
place_edge $ingress west $spine_middle $spine_slot $hor_pin_layers
place_edge $egress  east $spine_middle $spine_slot $hor_pin_layers
puts "pins: [llength $ingress] west and [llength $egress] east at [format %.3f $spine_slot] um on $hor_pin_layers"

# Register slave, clocks, resets and scan on the south edge at the middle channel
set south [concat [bus_bits s_axil_aw*] [bus_bits s_axil_w*] [bus_bits s_axil_b*] [bus_bits scan_in*] \
  csr_rst_n csr_clk core_clk core_rst_n scan_en \
  [bus_bits s_axil_ar*] [bus_bits s_axil_r*] [bus_bits scan_out*]]
place_edge $south south $middle_channel 0.096 $ver_pin_layers
puts "pins: [llength $south] south at the middle channel, x [format %.3f $middle_channel] um"

set placed [expr {[llength $ingress] + [llength $egress] + [llength $south]}]
if {$placed != [llength [get_ports *]]} {
  error "pin edges list $placed of [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------
# Engine rows
# ----------------------------------------------------------------------
# Logic stays in the spine. Cells that spread into the margins and the
# channels of the engine rows draw the spine's wires round the engine
# corners next to the ingress and egress pins, where detailed routing
# then fails to close. The caps go before legalization.
set core_top [expr {$die_height - $core_margin}]
create_blockage -region [list $core_margin $core_margin [expr {$die_width - $core_margin}] $spine_bottom] \
  -max_density $row_density
create_blockage -region [list $core_margin $spine_top [expr {$die_width - $core_margin}] $core_top] \
  -max_density $row_density

# ----------------------------------------------------------------------
# Spine units
# ----------------------------------------------------------------------
# The units at the pins are kept in their part of the spine during global
# placement: the ingress stage at the west edge, the egress stage at the
# east edge and the register slave on the south side of the spine at the
# middle channel. The parser, the distribution registers and the merge
# nodes are placed by the timing of the buses between them, because boxes
# for them at their columns cost setup slack on the paths through them.
proc guide_units {name prefixes box} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set members {}
  foreach inst [$block getInsts] {
    set plain_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain_name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "floorplan: no instance of $prefixes"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box left bottom right top
  puts [format "units: %-10s %6d instances in x %7.1f to %7.1f, y %6.1f to %6.1f" \
    $name [llength $members] $left $right $bottom $top]
}

set core_west $core_margin
set core_east [expr {$die_width - $core_margin}]

guide_units ingress {u_ingress_stage.} \
  [list $core_west $spine_bottom [expr {$core_west + $ingress_depth}] $spine_top]
guide_units egress {u_egress_stage.} \
  [list [expr {$core_east - $egress_depth}] $spine_bottom $core_east $spine_top]
guide_units registers {u_csr_slave.} \
  [list [expr {$middle_channel - $register_width / 2}] $spine_bottom \
        [expr {$middle_channel + $register_width / 2}] [expr {$spine_bottom + $register_depth}]]
