# ----------------------------------------------------------------------
# setup.tcl    Libraries, block settings, stage databases, wire checks
# ----------------------------------------------------------------------

set design       $::env(DESIGN)
set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
set tech_dir     $::env(TECH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
set sdc_file     $::env(SDC_FILE)
file mkdir $stage_dir

proc read_list {path} {
  set items {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}

# Block settings
set extra_lefs {}
set extra_libs [dict create slow {} fast {}]
source $flow_dir/$design/setup.tcl

# Corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [read_list $tech_dir/lib_$corner.txt] [dict get $extra_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Wire estimates: the technology set-up's per-layer values, or, for a level
# that sets estimate_from_rules, values worked out from extraction rules:
# the kit's own file, the one that sign-off extraction reads, for estimates
# from the placement, and the technology set-up's scaled copy of it for
# estimates from the global routes (kind global_routing). A later
# set_wire_rc ends the rules, so a script calls this again after one.
#
# A level's own shares of taken tracks by layer (routed_track_shares) serve
# the estimates from the global routes alone, whose wires have a layer:
# they were fitted on global-route lengths by layer. Placement, the clock
# tree and the repairs before global routing keep the set-up's values.
proc set_wire_estimates {{kind placement}} {
  if {$kind eq "global_routing" && [info exists ::routed_track_shares]} {
    set_track_shares $::routed_track_shares
  }
  if {[info exists ::estimate_from_rules] && $::estimate_from_rules} {
    source $::env(ESTIMATE_RULES_SCRIPT)
    if {$kind eq "global_routing"} {
      estimate_from_rules $::tech_dir/route_estimate.rules
    } else {
      estimate_from_rules $::platform_dir/rcx_patterns.rules
    }
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::tech_dir/layer_rc.tcl
  set_wire_estimates
  foreach pattern [read_list $::tech_dir/dont_use.txt] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# The functional constraints hold the scan enable constant, and the
# timer then gives its net no slew, so electrical repair would leave it
# with all its loads. The case analysis is lifted while the repair runs,
# so that the enable gets a buffer tree, and set again after it.
proc repair_design_all_modes {} {
  set port  [get_ports $::scan_enable_port]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  unset_case_analysis $port
  repair_design
  set_case_analysis $value $port
}

proc load_stage {stage} {
  read_db $::stage_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db  $::stage_dir/$stage.odb
  write_def $::stage_dir/$stage.def
  puts "stage $stage saved in $::stage_dir"
}

# Router violations and wiring faults of the routed wires fail the stage.
# The report is deleted first and must be written again, and its records
# must match the router's own count, so that a check that did not run or a
# report that cannot be read never passes as clean.
proc check_routed_wires {report} {
  source $::env(ROUTE_CHECKS_SCRIPT)
  file delete -force $report
  set router_count [check_route_rules $report]
  if {![file isfile $report] || ![file readable $report]} {
    error "router check wrote no readable report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "$report holds no violation record the flow can read"
  }
  if {$violations != $router_count} {
    error "$report holds $violations violations, the router counted $router_count"
  }
  puts "router violations: $violations"

  set wiring_faults [count_wiring_faults]
  if {![string is integer -strict $wiring_faults]} {
    error "wiring check gave no count: '$wiring_faults'"
  }
  puts "wiring faults: $wiring_faults"

  set faults {}
  if {$violations} {
    lappend faults "$violations router violations, listed in $report"
  }
  if {$wiring_faults} {
    lappend faults "$wiring_faults wiring faults, listed in the stage log"
  }
  if {[llength $faults]} {
    error "routed wires fail: [join $faults { and }]"
  }
}
