# ----------------------------------------------------------------------
# pdn.tcl    Cluster power grid, spine rails to the bump array
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Strap pitch and width
# ----------------------------------------------------------------------
# The top's share of the static drop is 1.7% of 0.70 V, 11.9 mV a rail.
# The eight engines draw 112 mW each over 68,000 um2 (2.4 uA/um2), and
# the spine cells 40 mW, at up to 3.1 uA/um2 over 25 um squares next to
# the ingress and egress edges. Each rail's bumps stand 50 um apart, so
# a bump feeds 50 x 50 um, up to 7.8 mA.
#
# M8 and M9 straps may be at most 2 um wide, so straps under the bump
# rows and columns alone would each carry a bump's current 25 um on
# 0.25 ohm/um, 6 to 25 mV. M8 and M9 therefore form a fine mesh of both
# nets, 1.6 um straps 5.2 um apart for each net (1.0 um spacing, the
# rule for wide straps), 31% of each layer a net, 1.3 ohm a square in
# its own direction. Fed at one point a bump, two such layers spread a
# bump's current with about I*R/(2*pi)*ln(50 um/8 um), 1.5 mV. Every
# M7 strap then meets an M8 strap of its net every 5.2 um, and the M7
# straps keep their pitch of 10.8 um. The spine rows and their M5 and
# M6 straps follow the engine's grid, which holds 2.3 mV at 3.9 uA/um2.
set mesh_width   1.600
set mesh_pitch   5.200
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Spine rows and straps
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.216 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.224 -pitch 5.400 -offset 2.700

# Top straps and the M8 and M9 mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 5.400
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.300
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.300

# The V6 and V8 arrays that pdngen picks by itself break the cut spacing
# rule, so their cut pitch is given. The V8 arrays are capped at 3 by 3
# cuts, which carry a crossing's current with well under 1 mV, because
# the mesh has 28,000 crossings a net.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 3 -max_columns 3

# Engines: their M6 straps are joined from the M7 straps above them
define_pdn_grid -name engines -macro -cells $engine_master -halo 0
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 5.400
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

pdngen

# Bump feed points
# The chip's bumps stand a bump pitch apart for each rail, VSS from the
# bump offset inside the core corner and VDD half a pitch further in
# both directions. A pad reaches down to the M9 straps of its own net
# under it, so the drop analysis of the sign-off gets points 4 um apart
# along each of those straps within the pad, not one point that would
# crowd the bump's current into one spot of the M9.
set point_step 4.0
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core    [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_x0 core_y0 core_x1 core_y1
set first   [dict create VSS $bump_offset VDD [expr {$bump_offset + $bump_pitch / 2}]]
set points  [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
set reach   [expr {($bump_size - $mesh_width) / 2}]

foreach net_name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire getDY] > [[$block getDieArea] dy] / 2} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set start [dict get $first $net_name]
  for {set x [expr {$core_x0 + $start}]} {$x + $bump_size / 2 <= $core_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_y0 + $start}]} {$y + $bump_size / 2 <= $core_y1} {set y [expr {$y + $bump_pitch}]} {
      dict incr bumps $net_name
      foreach column $columns {
        if {abs($column - $x) > $reach} continue
        for {set dy [expr {($point_step - $bump_size) / 2}]} {$dy < $bump_size / 2} {set dy [expr {$dy + $point_step}]} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $column [expr {$y + $dy}]]
        }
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
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS, fed at [llength [dict get $points VDD]]\
  and [llength [dict get $points VSS]] points"
