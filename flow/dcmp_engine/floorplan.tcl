# ----------------------------------------------------------------------
# floorplan.tcl    Engine outline, window macros and port edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Outline from utilization
# ----------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
set flops      0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $window_macro} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_$vt]
    set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_delta  [expr {$scan_delta + $scan_area - $area}]
    set cell_area   [expr {$cell_area + $area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set placed_area [expr {($cell_area + $scan_delta) * $growth_tree_repair}]
set core_area   [expr {($placed_area + $macro_area) / $target_utilization}]
set core_width  [expr {$placement_grid * round(sqrt($core_area / $aspect_ratio) / $placement_grid)}]
set core_height [expr {2 * $row_height * ceil($core_area / $core_width / (2 * $row_height))}]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
}

puts [format "outline: %-36s %10.1f um2" "synthesized standard cells" $cell_area]
puts [format "outline: %-36s %10.1f um2" "scan swap of $flops flops" $scan_delta]
puts [format "outline: %-36s %10.1f um2" "with tree and repair, x $growth_tree_repair" $placed_area]
puts [format "outline: %-36s %10.1f um2" "[llength $macros] window macros" $macro_area]
puts [format "outline: %-36s %10.1f um2" "core at [expr {100 * $target_utilization}]% utilization" $core_area]
puts [format "outline: %-36s %10s" "core" "[format %.3f $core_width] x [format %.3f $core_height] um"]
if {[llength $frozen_core]} {
  puts "outline: frozen core taken in place of the derived one"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Window macros
# ----------------------------------------------------------------------
# Two rows of eight on the south side, all R0, with their pin edge (west)
# facing a channel. Banks run east in the lower row and back west in the
# upper row, so that neighbouring banks stay next to each other. The
# eastern column and the lower row sit on the core edge, and the upper
# row ends on a row boundary.
set macros       [lsort -dictionary [lmap inst $macros {$inst getName}]]
set macro_width  [expr {[[[$block findInst [lindex $macros 0]] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[$block findInst [lindex $macros 0]] getMaster] getHeight] / double($dbu)}]
set column_pitch [expr {$core_width / $macro_columns}]
set row_pitch    [expr {$row_height * ceil($macro_height / $row_height)}]
set channel      [expr {$column_pitch - $macro_width}]
puts "macros: column pitch [format %.3f $column_pitch] um, pin channel [format %.3f $channel] um"

# The macro pins are small squares on M4 along the west edge, and the
# router reaches them only with their centres on M4 tracks. Each macro
# therefore goes up to the next place where that holds.
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set macro_pin_layer [$pin_shape getTechLayer]
set pin_centre      [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
lassign [[$block findTrackGrid $macro_pin_layer] getGridPatternY 0] track_origin track_count track_step
puts "macros: pins on [$macro_pin_layer getName], centre [expr {$pin_centre / double($dbu)}] um up, tracks every [expr {$track_step / double($dbu)}] um"

proc on_pin_tracks {y} {
  set offset [expr {($y + $::pin_centre - $::track_origin) % $::track_step}]
  expr {$offset ? $y + $::track_step - $offset : $y}
}

foreach name $macros {
  set bank   [lsearch -exact $macros $name]
  set row    [expr {$bank / $macro_columns}]
  set column [expr {$bank % $macro_columns}]
  if {$row % 2} {
    set column [expr {$macro_columns - 1 - $column}]
  }
  set x [expr {$core_lx + ($column + 1) * $column_pitch - $macro_width}]
  set x [expr {$site_width * floor($x / $site_width)}]
  if {$column == $macro_columns - 1} {
    set x [expr {$core_ux - $macro_width}]
  }
  set y [expr {$core_ly + ($row + 1) * $row_pitch - $macro_height}]
  if {$row == 0} {
    set y $core_ly
  }
  set y [expr {([on_pin_tracks [expr {round($y * $dbu)}]]) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Channels take the window logic, but at a capped density, so that the
# wires from the 267 pins on each macro's west edge find room.
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set x   [expr {[$box xMin] / double($dbu)}]
  set y0  [expr {[$box yMin] / double($dbu)}]
  set y1  [expr {[$box yMax] / double($dbu)}]
  set x0  [expr {max($core_lx, $x - $channel)}]
  create_blockage -region [list $x0 $y0 $x $y1] -max_density $channel_density
}

# ----------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------
# Every port sits on the north edge in the order of the spine buses:
# distribution bus on the west, control, clock and scan in the middle,
# result bus on the east, each bus from bit 0 westward.
set port_order [concat \
  in_valid in_desc in_abort [bus_bits in_data*] in_credit in_free \
  cfg_enable sts_busy core_rst_n scan_en [bus_bits scan_in*] \
  core_clk \
  [bus_bits scan_out*] \
  out_valid out_ready [bus_bits out_data*] [bus_bits out_keep*] out_last [bus_bits out_user*]]

set all_ports [llength [get_ports *]]
if {[llength $port_order] != $all_ports} {
  error "port edge lists [llength $port_order] of $all_ports ports"
}

# Slots on the pin layer's tracks; where the edge is too short, every
# second port goes to the overflow layer between them.
set edge_start [expr {$core_lx + 2.0}]
set edge_end   [expr {$core_ux - 2.0}]
set pin_count  [llength $port_order]
set slot       [expr {($edge_end - $edge_start) / $pin_count}]
if {$slot >= $pin_pitch} {
  set slot $pin_pitch
  set layers [list $pin_layer]
} else {
  set layers [list $pin_layer $pin_overflow_layer]
}
set edge_start [expr {($core_lx + $core_ux - $slot * ($pin_count - 1)) / 2.0}]
puts "pins: $pin_count on the north edge at [format %.3f $slot] um on $layers"

set index 0
foreach port $port_order {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set x     [track_near $layer [expr {$edge_start + $index * $slot}] x]
  place_pin -pin_name $port -layer $layer -location [list $x $die_uy] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# The flops that take an input port or drive an output port stay in a
# band along the port edge, each near its pin. An output flop may drive
# its port through an inverter, since the scan flops have QN only.
proc port_driver_cells {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set upstream [port_driver_cells [[lindex $inputs 0] getNet]]
      if {[llength $upstream]} {
        return [concat [list $inst] $upstream]
      }
    }
  }
  return {}
}

set port_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend port_flops {*}[port_driver_cells $net]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend port_flops [$iterm getInst]
    }
  }
}
set port_flops [lsort -unique $port_flops]

set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round(($core_uy - $port_band) * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
set group [odb::dbGroup_create $region port_registers]
foreach inst $port_flops {
  $group addInst $inst
}
puts "ports: [llength $port_flops] port registers and inverters in the [format %.2f $port_band] um band at the port edge"

