# ----------------------------------------------------------------------
# floorplan.tcl    Floorplan stage: outline, macros, pins, taps, scan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Netlist
foreach lef [concat [read_list $tech_dir/lef.txt] $extra_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Bus bits in index order
proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}

# Nearest track of a layer, in x or y
proc track_near {layer_name value direction} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * $dbu)}]
  set low    0
  set high   [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} {set low $middle} else {set high $middle}
  }
  set best [lindex $tracks $low]
  if {abs([lindex $tracks $high] - $target) < abs($best - $target)} {
    set best [lindex $tracks $high]
  }
  return [expr {$best / double($dbu)}]
}

# Outline, macros and pins
source $flow_dir/$design/floorplan.tcl

# Taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces that got no tap take no cells
set taps [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  $inst getBBox
}]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: [llength $taps] placed, $removed row pieces without a tap removed"

# Scan flops
source $flow_dir/lib/scan_swap.tcl

save_stage floorplan
