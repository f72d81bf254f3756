# ----------------------------------------------------------------------
# eco.tcl    Cluster top change on its routed database
# ----------------------------------------------------------------------

# The sign-off extraction reads the egress ready paths up to 12 ps slower
# than the router's, so endpoints within this margin at the slow corner
# get faster cells.
set eco_setup_margin 14.0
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

# ----------------------------------------------------------------------
# Longer delay cells, same place
# ----------------------------------------------------------------------
# The egress ready input reaches the output queue's pointer and count
# registers in a narrow window: its 609 ps input budget leaves little for
# setup, its 0 ps minimum needs delay cells for hold, and each side loses
# 5% of the clock latency to the derates, with no common path credited
# to the port's reference pin. Flat timing with the engines reads hold
# on these registers up to 3 ps worse than the top alone. So each endpoint
# under eco_hold_target at the fast corner takes the next longer delay
# cell, or a slower flavour, on the cells that drive it alone, from its
# D pin back (a plain buffer steps to the shortest delay cell), one step
# at a time, where its setup slack stays at eco_hold_setup_floor or above
# and the design's worst hold does not fall. Where no such step is left,
# the cells on its path that drive other endpoints too take a slower
# flavour, each round the one that gains the most hold for the setup it
# costs, where every endpoint that the cell reaches keeps the floor.
# The router read setup on these paths 11.3 ps better than sign-off on
# the layout of run 23 (17.1 against 5.8 ps) and within 2 ps of it on the
# trials of run 27 (16.2 against 14.6 ps on trial t15). On those trials,
# with the cells that drive an endpoint alone, flat timing read hold
# 1.0 ps short with a floor of 18 ps and 0.7 ps short with 10 ps; with
# the shared cells as well it met (+0.8 ps). At the difference of run 23
# the floor could leave a ready path about 1 ps short of setup at
# sign-off, which sign-off would show. The target keeps the 2.7 ps by
# which flat timing read these registers worse than the top alone (run
# 27).
set eco_hold_target      8.0
set eco_hold_setup_floor 10.0
set delay_steps     {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc longer_delay_master {name} {
  foreach suffix $::flavour_order {
    if {![string match *$suffix $name]} continue
    set base [string range $name 0 end-[string length $suffix]]
    set position [lsearch $::delay_steps $base]
    if {$position < 0 && [string match BUFx* $base]} {
      # A plain buffer that hold repair put in steps to the shortest delay cell
      set position -1
    } elseif {$position < 0 || $position == [llength $::delay_steps] - 1} {
      return ""
    }
    set longer [[ord::get_db] findMaster [lindex $::delay_steps [expr {$position + 1}]]$suffix]
    return [expr {$longer eq "NULL" ? "" : $longer}]
  }
  return ""
}

proc endpoint_hold_ps {pin} {
  get_property $pin slack_min
}

proc slower_flavour_master {name} {
  set order $::flavour_order
  for {set position 1} {$position < [llength $order]} {incr position} {
    set suffix [lindex $order $position]
    if {[string match *$suffix $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]][lindex $order [expr {$position - 1}]]]
      return [expr {$slower eq "NULL" ? "" : $slower}]
    }
  }
  return ""
}

# The cells on a path from its D pin back, each with the count of loads
# on its output; ports are left out.
proc path_cells {path} {
  set cells {}
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 2}]} {$index > 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lappend cells [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [llength $loads]]
  }
  return $cells
}

# Cells that drive this endpoint alone, from its D pin back
proc private_cells {path} {
  set cells {}
  foreach entry [path_cells $path] {
    lassign $entry inst loads
    if {$loads != 1} break
    lappend cells $inst
  }
  return $cells
}

# Cells on the path from its D pin back that drive other endpoints too,
# up to the start of the path; the launching register is left out.
proc shared_cells {path} {
  set cells {}
  foreach entry [path_cells $path] {
    lassign $entry inst loads
    if {$loads > 1 && ![[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Register inputs and output ports that a cell reaches through logic
proc fanout_endpoints {inst} {
  set endpoints {}
  set seen [dict create]
  set front [list $inst]
  while {[llength $front] && [llength $endpoints] < 2000} {
    set next {}
    foreach cell $front {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend endpoints [get_ports [$bterm getName]]
          }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} {
            set name [string map {[ \\[ ] \\]} [$load_inst getName]/[[$load getMTerm] getName]]
            lappend endpoints [get_pins $name]
          } elseif {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return $endpoints
}

proc least_setup_ps {endpoints} {
  set least 1e9
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_max]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

set lengthened 0
set hold_paths [find_timing_paths -path_delay min -scene fast -group_path_count $eco_path_count \
  -endpoint_path_count 1 -slack_max $eco_hold_target]
puts "eco: [llength $hold_paths] endpoints under $eco_hold_target ps of hold at the fast corner"
foreach hold_path $hold_paths {
  set hold_endpoint [get_property $hold_path endpoint]
  foreach cell [private_cells $hold_path] {
    while {[endpoint_hold_ps $hold_endpoint] < $eco_hold_target} {
      set old_master [$cell getMaster]
      set step [longer_delay_master [$old_master getName]]
      if {$step eq ""} {
        set step [slower_flavour_master [$old_master getName]]
      }
      if {$step eq ""} break
      set hold_before [endpoint_hold_ps $hold_endpoint]
      set worst_before [worst_hold_ps]
      $cell swapMaster $step
      if {[endpoint_setup_ps $hold_endpoint] < $eco_hold_setup_floor ||
          [endpoint_hold_ps $hold_endpoint] <= $hold_before || [worst_hold_ps] < $worst_before} {
        $cell swapMaster $old_master
        break
      }
      incr lengthened
      puts "eco: [$cell getName] [$old_master getName] -> [$step getName],\
        hold [format %.2f $hold_before] -> [format %.2f [endpoint_hold_ps $hold_endpoint]] ps"
    }
  }
  # Cells shared with other endpoints: each round tries the next slower
  # flavour of each, and keeps the one that gains the most hold for the
  # setup it costs, where every endpoint that the cell reaches keeps the
  # setup floor and the design's worst hold does not fall.
  set shared [shared_cells $hold_path]
  set reached [dict create]
  foreach cell $shared {
    dict set reached [$cell getName] [fanout_endpoints $cell]
  }
  while {[endpoint_hold_ps $hold_endpoint] < $eco_hold_target} {
    set hold_before [endpoint_hold_ps $hold_endpoint]
    set worst_before [worst_hold_ps]
    set best ""
    set best_rate 0.0
    foreach cell $shared {
      set old_master [$cell getMaster]
      set step [slower_flavour_master [$old_master getName]]
      if {$step eq ""} continue
      set endpoints [dict get $reached [$cell getName]]
      set setup_before [least_setup_ps $endpoints]
      $cell swapMaster $step
      set gain [expr {[endpoint_hold_ps $hold_endpoint] - $hold_before}]
      set setup_after [least_setup_ps $endpoints]
      set cost [expr {max($setup_before - $setup_after, 0.01)}]
      if {$setup_after >= $eco_hold_setup_floor && $gain > 0 && [worst_hold_ps] >= $worst_before &&
          $gain / $cost > $best_rate} {
        set best [list $cell $old_master $step [llength $endpoints]]
        set best_rate [expr {$gain / $cost}]
      }
      $cell swapMaster $old_master
    }
    if {$best eq ""} break
    lassign $best cell old_master step count
    $cell swapMaster $step
    incr lengthened
    puts "eco: [$cell getName] [$old_master getName] -> [$step getName], shared by $count endpoints,\
      hold [format %.2f $hold_before] -> [format %.2f [endpoint_hold_ps $hold_endpoint]] ps"
  }
}
puts "eco: $lengthened cells take a longer delay or a slower flavour"
puts "eco: worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  worst hold [format %.2f [worst_hold_ps]] ps"
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/eco_setup_ends.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $report_dir/eco_setup.rpt
