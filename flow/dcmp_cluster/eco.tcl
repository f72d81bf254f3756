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

# ----------------------------------------------------------------------
# Port budgets against each corner's own reference register
# ----------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock
# arrival. This session chose it before the parasitics were read, with
# both corners loaded, and on the layout of run 27 the egress registers
# shared its clock path so far down that m_axis_tdata[424] was credited
# with 68 ps of common path at the slow corner and read +43.9 ps. The
# flat timing and each corner's hand-off SDC, with one corner loaded,
# take another register, credit 20 ps and read +0.1 ps (run 28). On the
# layout of run 29 this session read the ready path into has_space at
# +3.1 ps of hold, and flat timing read it at -0.8 ps. So every step
# below reads the port paths against each corner's own register: setup
# at the slow corner with the slow corner's register in force, and hold
# at the fast corner with a shift, taken before any cell changes, from
# that reading to the one with the fast corner's register.

# The register nearest a clock's mean arrival at one corner, among the
# rising-edge registers that are no macro or clock gate; ties go to the
# first name.
proc corner_reference {clock scene} {
  set name [get_name [get_clocks $clock]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] ||
        [llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($name ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [list [get_full_name $pin] $pin [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $arrivals]} {
    error "corner_reference: $clock reaches no register at the $scene corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 2 }]] / [llength $arrivals]}]
  set ranked [lsort -real -index 2 [lsort -index 0 [lmap entry $arrivals {
    lreplace $entry 2 2 [expr {abs([lindex $entry 2] - $mean)}]
  }]]]
  puts "eco: $clock at the $scene corner counts from [lindex $ranked 0 0]"
  return [lindex $ranked 0 1]
}

proc corner_budget {clock} {
  list -clock $clock -reference_pin [dict get $::eco_references $clock]
}

# The constraints with the port budgets counted from the given registers.
# They set the port loads, which the timer counts only once the
# parasitics are read again.
proc read_constraints_from {references} {
  set ::eco_references $references
  set channel [open $::sdc_file]
  set text [read $channel]
  close $channel
  if {![regsub -all {\mat_mean_arrival\M} $text corner_budget text]} {
    error "$::sdc_file sets no port budget from the mean clock arrival"
  }
  set path $::stage_dir/eco_reference.sdc
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $path
  set_propagated_clock [all_clocks]
  read_spef $::source_dir/final.spef
}

proc port_slacks {ports delay scene} {
  set slacks [dict create]
  foreach path [find_timing_paths -to $ports -path_delay $delay -scene $scene -group_path_count [llength $ports] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# The registers that the session counts from, taken back afterwards. The
# session chose them before the parasitics were read.
set session_references [dict create]
foreach clock {core_clk csr_clk} budget [list $core $csr] {
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} {
    error "eco: the port budgets of $clock name no reference register"
  }
  dict set session_references $clock [lindex $budget [expr {$at + 1}]]
}

set references [dict create]
foreach scene {slow fast} {
  foreach clock {core_clk csr_clk} {
    dict set references $scene $clock [corner_reference $clock $scene]
  }
}

# Hold shift of each endpoint given, from the fast corner's reading with
# the slow corner's register to the one with its own
proc hold_shifts {endpoints} {
  set shifts [dict create]
  read_constraints_from [dict get $::references fast]
  foreach endpoint $endpoints {
    dict set shifts [get_full_name $endpoint] [get_property $endpoint slack_min]
  }
  read_constraints_from [dict get $::references slow]
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set slack [get_property $endpoint slack_min]
    if {$slack eq "" || [dict get $shifts $name] eq ""} {
      error "eco: no hold path to $name"
    }
    dict set shifts $name [expr {[dict get $shifts $name] - $slack}]
  }
  return $shifts
}

read_constraints_from [dict get $references slow]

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
# at a time, where its setup slack stays at eco_hold_setup_floor or at
# least at its new hold slack, and the design's worst hold does not fall.
# The second bound lets an endpoint whose setup stands far above its hold
# spend setup down to the middle of its window: on the layout of run 29
# has_space kept 18.2 ps of setup and 1.1 ps of hold, which flat timing
# read at -0.8 ps, and a slower flavour of its last cell gave 5.1 ps and
# 4.4 ps. Where no such step is left, the cells on its path that drive
# other endpoints too take a slower flavour, each round the one that gains
# the most hold for the setup it costs, where every endpoint that the cell
# reaches keeps the floor.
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
  set name [get_full_name $pin]
  set shift [expr {[dict exists $::endpoint_shifts $name] ? [dict get $::endpoint_shifts $name] : 0.0}]
  expr {[get_property $pin slack_min] + $shift}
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

# Endpoints under the target with the fast corner's own register
set endpoint_shifts [dict create]
read_constraints_from [dict get $references fast]
set hold_endpoints [lmap path [find_timing_paths -path_delay min -scene fast -group_path_count $eco_path_count \
  -endpoint_path_count 1 -slack_max $eco_hold_target] { get_property $path endpoint }]
set endpoint_shifts [hold_shifts $hold_endpoints]
puts "eco: [llength $hold_endpoints] endpoints under $eco_hold_target ps of hold at the fast corner\
  with its own reference register"

set lengthened 0
foreach hold_endpoint $hold_endpoints {
  set hold_path [lindex [find_timing_paths -to $hold_endpoint -path_delay min -scene fast] 0]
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
      set setup_after [endpoint_setup_ps $hold_endpoint]
      set hold_after  [endpoint_hold_ps $hold_endpoint]
      if {$setup_after < min($eco_hold_setup_floor, $hold_after) ||
          $hold_after <= $hold_before || [worst_hold_ps] < $worst_before} {
        puts "eco: [$cell getName] [$old_master getName] -> [$step getName] not taken,\
          setup [format %.2f [endpoint_setup_ps $hold_endpoint]] ps, hold [format %.2f [endpoint_hold_ps $hold_endpoint]] ps"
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
  if {[endpoint_hold_ps $hold_endpoint] < $eco_hold_target} {
    puts "eco: [get_full_name $hold_endpoint] keeps [format %.2f [endpoint_hold_ps $hold_endpoint]] ps of hold,\
      setup [format %.2f [endpoint_setup_ps $hold_endpoint]] ps"
  }
}
puts "eco: $lengthened cells take a longer delay or a slower flavour"

# ----------------------------------------------------------------------
# Egress outputs
# ----------------------------------------------------------------------
# The cells that drive one output alone take a faster flavour until its
# setup keeps eco_output_margin at the slow corner, where its hold at the
# fast corner keeps eco_output_hold_floor.
set eco_output_margin     15.0
set eco_output_hold_floor 5.0

# Cells on a path from its end back that drive nothing else; ports are
# left out.
proc output_cells {path} {
  set cells {}
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 2}]} {$index >= 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net]]}]
    if {$loads != 1} break
    lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  return $cells
}

set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tid[*] m_axis_tuser[*]}]

# Hold at the fast corner with its own register, and the shift from that
# reading to the one with the slow corner's register, which is in force
# while the cells change
read_constraints_from [dict get $references fast]
set own_hold [port_slacks $egress_outputs min fast]
read_constraints_from [dict get $references slow]
set hold_shift [dict create]
dict for {port slack} [port_slacks $egress_outputs min fast] {
  if {![dict exists $own_hold $port]} {
    error "eco: no hold path to $port with the fast corner's own register"
  }
  dict set hold_shift $port [expr {[dict get $own_hold $port] - $slack}]
}

proc output_hold_ps {port} {
  set path [lindex [find_timing_paths -to $port -path_delay min -scene fast] 0]
  expr {[get_property $path slack] + [dict get $::hold_shift [get_full_name $port]]}
}

proc output_setup_ps {port} {
  get_property [lindex [find_timing_paths -to $port -path_delay max -scene slow] 0] slack
}

set quickened 0
set output_paths [find_timing_paths -to $egress_outputs -path_delay max -scene slow \
  -group_path_count [llength $egress_outputs] -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $eco_output_margin]
puts "eco: [llength $output_paths] egress outputs under $eco_output_margin ps at the slow corner\
  with its own reference register"
foreach output_path $output_paths {
  set port [get_property $output_path endpoint]
  foreach cell [output_cells $output_path] {
    if {[output_setup_ps $port] >= $eco_output_margin} break
    set old_master [$cell getMaster]
    set step [faster_master [$old_master getName]]
    if {$step eq ""} continue
    set setup_before [output_setup_ps $port]
    set hold_before [output_hold_ps $port]
    set worst_before [worst_hold_ps]

    # A register's own input keeps its setup and hold
    set inputs {}
    if {[$old_master isSequential]} {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set pin [get_pins [string map {[ \\[ ] \\]} [$cell getName]/[[$iterm getMTerm] getName]]]
        if {[get_property $pin slack_max] ne "" && [get_property $pin slack_min] ne ""} {
          lappend inputs $pin
        }
      }
    }
    set inputs_before [lmap pin $inputs { list [get_property $pin slack_max] [get_property $pin slack_min] }]
    $cell swapMaster $step
    set kept [expr {[output_setup_ps $port] > $setup_before &&
                    [output_hold_ps $port] >= min($hold_before, $eco_output_hold_floor) &&
                    [worst_hold_ps] >= $worst_before}]
    foreach pin $inputs slacks $inputs_before {
      lassign $slacks setup hold
      if {[get_property $pin slack_max] < min($setup, $eco_output_margin) ||
          [get_property $pin slack_min] < min($hold, $eco_output_hold_floor)} {
        set kept 0
      }
    }
    if {!$kept} {
      $cell swapMaster $old_master
      continue
    }
    incr quickened
    puts "eco: [$cell getName] [$old_master getName] -> [$step getName], [get_full_name $port]\
      setup [format %.2f $setup_before] -> [format %.2f [output_setup_ps $port]] ps"
  }
}
puts "eco: $quickened cells on egress outputs take a faster flavour"
set least [lindex [find_timing_paths -to $egress_outputs -path_delay max -scene slow] 0]
puts "eco: egress outputs at the slow corner with its own register: worst setup\
  [format %.2f [get_property $least slack]] ps at [get_full_name [get_property $least endpoint]]"
read_constraints_from $session_references
puts "eco: worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  worst hold [format %.2f [worst_hold_ps]] ps"
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/eco_setup_ends.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $report_dir/eco_setup.rpt
