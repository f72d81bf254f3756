# ----------------------------------------------------------------------
# eco.tcl    Cluster top change on its routed database
# ----------------------------------------------------------------------

# The sign-off extraction reads the egress ready paths up to 6 ps slower
# than the router's, so endpoints within this margin at the slow corner
# get faster cells.
set eco_setup_margin 10.0
set eco_path_count   200

# Flavours from slowest to fastest, by the kit's name suffix
set flavour_order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

proc faster_master {name} {
  set order $::flavour_order
  foreach suffix [lreverse $order] {
    if {[string match *$suffix $name]} {
      set position [lsearch $order $suffix]
      if {$position == [llength $order] - 1} {
        return ""
      }
      set faster [string range $name 0 end-[string length $suffix]][lindex $order [expr {$position + 1}]]
      set master [[ord::get_db] findMaster $faster]
      if {$master eq "NULL"} {
        return ""
      }
      return $master
    }
  }
  return ""
}

proc worst_hold_ps {} {
  expr {1e12 * [sta::worst_slack_cmd min]}
}

proc endpoint_setup_ps {pin} {
  get_property $pin slack_max
}

# Faster flavour, same footprint
# Each cell on a failing path takes the next faster flavour. The swap is
# kept where the endpoint's setup slack rises and the worst hold slack of
# the design stays at the routed hold margin or above its own start.
set hold_floor [expr {min($routed_hold_margin, [worst_hold_ps])}]
set swapped 0
set eco_paths [find_timing_paths -path_delay max -scene slow -group_path_count $eco_path_count \
  -endpoint_path_count 1 -slack_max $eco_setup_margin]
puts "eco: [llength $eco_paths] endpoints under $eco_setup_margin ps at the slow corner"

foreach eco_path $eco_paths {
  set eco_endpoint [get_property $eco_path endpoint]
  set path_cells {}
  foreach path_point [get_property $eco_path points] {
    set path_pin [get_property $path_point pin]
    if {[get_property $path_pin is_port]} continue
    set path_cell [get_cells -of_objects $path_pin]
    if {[lsearch -exact $path_cells $path_cell] < 0} {
      lappend path_cells $path_cell
    }
  }

  foreach path_cell $path_cells {
    if {[endpoint_setup_ps $eco_endpoint] >= $eco_setup_margin} break
    set swap_inst [sta::sta_to_db_inst $path_cell]
    set swap_master [faster_master [[$swap_inst getMaster] getName]]
    if {$swap_master eq ""} continue
    set swap_old [$swap_inst getMaster]
    set slack_before [endpoint_setup_ps $eco_endpoint]
    $swap_inst swapMaster $swap_master
    if {[endpoint_setup_ps $eco_endpoint] <= $slack_before || [worst_hold_ps] < $hold_floor} {
      $swap_inst swapMaster $swap_old
    } else {
      incr swapped
      puts "eco: [$swap_inst getName] [$swap_old getName] -> [$swap_master getName]"
    }
  }
}
puts "eco: $swapped cells take a faster flavour"
puts "eco: worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  worst hold [format %.2f [worst_hold_ps]] ps"
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/eco_setup_ends.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $report_dir/eco_setup.rpt
