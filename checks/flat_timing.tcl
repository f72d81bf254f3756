# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the cluster with every engine
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input file '$path'"
  }
  return $path
}

proc read_list {path} {
  set items {}
  set channel [open [need_file $path]]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}

# Sign-off figure in ps from a level's report: the mode and corner's own,
# else the level's worst over all of them, which is then marked
proc figure {report check mode corner} {
  set channel [open [need_file $report]]
  set text [read $channel]
  close $channel
  foreach key [list ${check}_slack_${mode}_${corner}_ns ${check}_slack_ns] scope {own all} {
    if {[regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text all value]} {
      return [list [expr {1000.0 * $value}] $scope]
    }
  }
  error "no figure ${check}_slack_${mode}_${corner}_ns in $report"
}

set top           [setting TOP]
set block         [setting BLOCK]
set tech_dir      [setting TECH_DIR]
set mode          [setting MODE]
set corner        [setting CORNER]
set report_corner [setting REPORT_CORNER]
set top_sdc       [need_file [setting TOP_SDC]]
set block_sdc     [need_file [setting BLOCK_SDC]]
set top_report    [need_file [setting TOP_REPORT]]
set block_report  [need_file [setting BLOCK_REPORT]]
set depth         20000

# ======================================================================
# Netlists and parasitics
# ======================================================================

define_corners $corner
foreach lib [read_list $tech_dir/lib_$corner.txt] {
  read_liberty -corner $corner [need_file $lib]
}
read_verilog [need_file [setting BLOCK_NETLIST]]
read_verilog [need_file [setting TOP_NETLIST]]
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if {![llength $instances]} {
  error "no instance of $block in $top"
}

read_spef -corner $corner [need_file [setting TOP_SPEF]]
foreach instance $instances {
  read_spef -corner $corner -path $instance [need_file [setting BLOCK_SPEF]]
}

# A loaded net without parasitics would be timed as ideal wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found * unannotated drivers." $line]} {
    set listing 1
  } elseif {[string match "Found *" $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]

    # An open output, such as an unused full-adder carry, has no net or a
    # net without loads to annotate, though the cell's own arc to its other
    # output makes it look loaded.
    if {[llength $driver] == 1 && [string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net] || ([llength [get_pins -quiet -of_objects $net]] <= 1 &&
          ![llength [get_ports -quiet -of_objects $net]])} {
        continue
      }
    }
    if {[llength $driver] != 1 || [llength [get_fanout -from $driver -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# ======================================================================
# Constraints
# ======================================================================

# Clock arrival of a register, midway between early and late, and its
# clock's period
proc clock_arrival {pin corner} {
  set clock [lindex [get_property $pin clocks] 0]
  set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set found [regexp -all -inline {\(\S+ ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $found] != 4} {
    error "[get_full_name $pin]: unparsed arrival '[string trim $text]'"
  }
  lassign $found all edge early late
  set offset [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
  return [list [expr {($early + $late) / 2.0 - $offset}] [get_property $clock period]]
}

# The top's port budgets count from the register nearest the mean clock
# arrival of the top's own registers, as in the top's sign-off, where each
# engine is a timing view. Taken over every register of the flat design,
# the mean would include the engines' later clocked registers.
proc top_mean_arrival {clock} {
  global instances corner
  set_propagated_clock [get_clocks $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach instance $instances {
      if {[string match "$instance/*" $name]} {
        set inside 1
        break
      }
    }
    set cell [get_property $pin instance]
    if {$inside || [get_property $cell is_macro] ||
        [llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    dict set arrivals $name [list $pin [lindex [clock_arrival $pin $corner] 0]]
  }
  if {![dict size $arrivals]} {
    error "$clock reaches no register of the top"
  }
  set times [lmap value [dict values $arrivals] { lindex $value 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set nearest ""
  dict for {name value} [lsort -stride 2 -index 0 $arrivals] {
    lassign $value pin time
    if {$nearest eq "" || abs($time - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($time - $mean)}]
    }
  }
  puts [format "Port budgets of %s count from %s, %.1f ps against the top's mean of %.1f ps over %d registers" \
    $clock [get_full_name $nearest] [lindex [clock_arrival $nearest $corner] 0] $mean [dict size $arrivals]]
  return [list -clock $clock -reference_pin $nearest]
}

# The top's constraints time the whole design. The block's derates on
# library cells (its macro with a typical view only) are taken from the
# block's own constraints, since the top has no such cell itself.
set channel [open $top_sdc]
set text [read $channel]
close $channel
set references [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]
if {!$references} {
  error "$top_sdc sets no port budget from the mean clock arrival"
}
set flat_sdc [file join [setting OUTPUT_DIR] [file rootname [file tail $top_sdc]]_${corner}_flat.sdc]
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set derates 0
set channel [open $block_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $channel
if {!$derates} {
  error "no derates on library cells in $block_sdc"
}

# ======================================================================
# Worst slack by level
# ======================================================================

set failures 0
puts "Flat timing of $top with [llength $instances] instances of $block, mode $mode, corner $corner"
puts [format "  %-6s %-13s %10s %10s %-5s %10s  %s" check level flat sign-off scope difference "worst endpoint"]
foreach check {setup hold} delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $depth -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    error "no $check paths"
  }
  set worst [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set level $top
    foreach instance $instances {
      if {[string match "$instance/*" $endpoint]} {
        set level $block
      }
    }
    if {![dict exists $worst $level]} {
      dict set worst $level [list [get_property $path slack] $endpoint]
    }
  }

  # A level with no endpoint among the worst paths has at least the last
  # one's slack
  set last [get_property [lindex $paths end] slack]
  foreach level [list $top $block] report [list $top_report $block_report] {
    lassign [figure $report $check $mode $report_corner] own scope
    if {[dict exists $worst $level]} {
      lassign [dict get $worst $level] slack endpoint
      set shown [format %.1f $slack]
    } else {
      set slack $last
      set endpoint "none among the $depth worst"
      set shown [format ">%.1f" $slack]
    }
    puts [format "  %-6s %-13s %10s %10.1f %-5s %+10.1f  %s" $check $level $shown $own $scope \
      [expr {$slack - $own}] $endpoint]
    if {$slack < 0} {
      incr failures
    }
  }
}
puts "  slack in ps; sign-off: the level's own figure at $report_corner, for this mode (own) or all modes (all)"

# ======================================================================
# Register skew across each block boundary
# ======================================================================

# Registers on both sides of a block's ports are held to the port register
# bar around their common mean: 5% of the period or 30 ps, whichever is
# smaller. Macros and clock gates are left out, as at a level's own ports.
set bar_share 0.05
set bar_ps    30.0


set skew_failures 0
puts [format "  %-12s %9s %10s %10s %8s  %s" instance registers "mean (ps)" "worst (ps)" bar "worst register"]
foreach instance $instances {
  set registers [dict create]
  set paths [find_timing_paths -through [get_pins $instance/*] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $end is_port]} {
        continue
      }
      set cell [get_property $end instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set registers [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $registers]} {
    error "no registers on the paths across $instance"
  }
  set arrivals [dict map {name pin} $registers { clock_arrival $pin $corner }]
  set times [lmap value [dict values $arrivals] { lindex $value 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_name ""
  set bar $bar_ps
  dict for {name value} $arrivals {
    lassign $value time period
    set bar [expr {min($bar, $bar_share * $period)}]
    if {abs($time - $mean) >= abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  puts [format "  %-12s %9d %10.1f %+10.1f %8.1f  %s" $instance [dict size $registers] $mean $worst $bar $worst_name]
  if {abs($worst) > $bar} {
    incr skew_failures
  }
}
puts "  registers on both sides of each instance's ports, clock arrival against their mean"

if {$failures || $skew_failures} {
  puts "FAIL  $top flat, $mode $corner: negative slack in $failures level and check pairs,\
    $skew_failures instances with boundary register skew beyond the bar"
  exit 1
}
puts "PASS  $top flat, $mode $corner: setup and hold met at both levels, boundary registers within the bar"
