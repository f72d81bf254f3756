# ----------------------------------------------------------------------
# port_skew.tcl    Clock arrival at port registers against their mean
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_session.tcl]

if {!$clock_tree} {
  error "port skew needs a clock tree: set CLOCK_TREE to 1 on a database with one"
}

# The bar is 5% of the period or 30 ps, whichever is smaller.
set bar_share 0.05
set bar_ps    30.0

# ======================================================================
# Registers on port paths
# ======================================================================

# Paths come from the timer, so ports held by case analysis add none.
set clock_pins {}
set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_property $endpoint instance] -filter "is_register_clock == 1"] {
    lappend clock_pins $pin
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend clock_pins $pin
  }
}

# Macros and clock gates are no sinks of the tree
set registers {}
foreach pin $clock_pins {
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set registers [get_full_name $pin] $pin
  }
}
if {![dict size $registers]} {
  error "no registers on port paths"
}

# ======================================================================
# Arrival at each register, by clock and corner
# ======================================================================

# The arrival is midway between the early and the late rising edge at
# the clock pin, counted from the clock edge that causes it.
set arrivals {}
dict for {name pin} $registers {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name sees [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set clock_name [get_name $clock]
  set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set found 0
    foreach {all edge early late} [regexp -all -inline {\(\S+ ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
      set offset [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
      dict lappend arrivals [list $clock_name $corner] [list [expr {($early + $late) / 2.0 - $offset}] $name]
      incr found
    }
    if {$found != 1} {
      error "$name at $corner: unparsed arrival '[string trim $text]'"
    }
  }
}

# ======================================================================
# Report
# ======================================================================

set failures 0
puts [format "Port register skew of %s, %d registers" $level [dict size $registers]]
puts [format "  %-10s %-6s %9s %10s %10s %8s  %s" clock corner registers "mean (ps)" "worst (ps)" "bar" "worst register"]
dict for {key values} $arrivals {
  lassign $key clock_name corner
  set period [get_property [get_clocks $clock_name] period]
  set bar [expr {min($bar_share * $period, $bar_ps)}]
  set times [lmap value $values { lindex $value 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_name ""
  foreach value $values {
    lassign $value time name
    if {abs($time - $mean) >= abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  puts [format "  %-10s %-6s %9d %10.1f %+10.1f %8.1f  %s" $clock_name $corner [llength $values] $mean $worst $bar $worst_name]
  if {abs($worst) > $bar} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL  $level: $failures clock and corner pairs with a port register beyond the bar"
  exit 1
}
puts "PASS  $level: every port register within the bar of its mean"
