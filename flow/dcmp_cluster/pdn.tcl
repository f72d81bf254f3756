# ----------------------------------------------------------------------
# pdn.tcl    Cluster power grid, spine rails to the bump array
# ----------------------------------------------------------------------

# Spine rows and straps
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.216 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.224 -pitch 10.800 -offset 2.700

# Top straps, M8 and M9 under the bump rows and columns
set strap_spacing [expr {$bump_offset - 1.600}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 5.400
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing $strap_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing $strap_spacing -pitch $bump_pitch -offset $bump_offset

# The V6 and V8 arrays that pdngen picks by itself break the cut spacing
# rule, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 straps are joined from the M7 straps above them
define_pdn_grid -name engines -macro -cells $engine_master -halo 0
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 5.400
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

pdngen

# Bump feed points
# Each bump of a net sits where a full M9 strap and a full M8 strap of
# that net cross. Its pad touches the M9 strap along the pad's whole
# length, so the drop analysis of the sign-off gets points 2 um apart on
# the strap under the pad, not one point that would crowd the bump's
# current into the thin M9 at its centre.
set point_step 2.0
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set points [dict create VDD {} VSS {}]

# Straps that pdngen adds at the core edge stand off the bump grid
proc on_bump_grid {position} {
  global core_margin bump_offset bump_pitch
  set phase [expr {fmod($position - $core_margin - $bump_offset, $bump_pitch / 2)}]
  return [expr {abs($phase) < 0.01 || abs($phase - $bump_pitch / 2) < 0.01}]
}

foreach net_name {VDD VSS} {
  set columns {}
  set rows    {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9" && [$wire getDY] > [[$block getDieArea] dy] / 2} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M8" && [$wire getDX] > [[$block getDieArea] dx] / 2} {
        lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $columns] {
    if {![on_bump_grid $x]} continue
    foreach y [lsort -real -unique $rows] {
      if {![on_bump_grid $y]} continue
      for {set offset [expr {($point_step - $bump_size) / 2}]} {$offset < $bump_size / 2} \
          {set offset [expr {$offset + $point_step}]} {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
}
set channel [open $stage_dir/bumps.toml w]
puts $channel "# Bump feed points of the cluster grid, ${bump_size} um pads at a $bump_pitch um pitch per net"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join [dict get $points $net_name] ", "]\]"
}
close $channel
puts "bumps: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
