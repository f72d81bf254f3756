# ----------------------------------------------------------------------
# flow_checks.tcl    Endpoint, macro and supply checks of a stage
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# Unconstrained endpoints
set endpoint_report $stage_dir/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $endpoint_report
if {[file size $endpoint_report] > 0} {
  lappend faults "unconstrained endpoints, listed in $endpoint_report"
}

# Macros
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not connected"
}
# Cells off their rows before legalization are judged by the grid alone
set grid_options [expr {[info exists placement_legal] && $placement_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "grid of $net: $message"
  }
}

puts "checks: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults]} {
  error "checks failed:\n  [join $faults "\n  "]"
}
