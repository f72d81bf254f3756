# ----------------------------------------------------------------------
# port_slacks.tcl    Setup and hold slack at every port
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_session.tcl]

set output_file [setting OUTPUT]

if {!$clock_tree} {
  error "port slacks need a clock tree: set CLOCK_TREE to 1 on a routed layout"
}

set channel [open $output_file.part w]
puts $channel "# port slacks of $level from $design_file with $sdc_file at $corners"
puts $channel "# port setup_ps hold_ps"

# An input's slack is the worst of the paths that start at it, an output's
# that of its own check. A port without a timed path is written as such.
set timed 0
set names [lmap object [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $object }]
foreach port [lsort -dictionary $names] {
  set object [get_ports [string map {[ \\[ ] \\]} $port]]
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $object $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      lappend values untimed
    } else {
      lappend values [format %.3f $slack]
    }
  }
  if {[lindex $values 0] ne "untimed"} {
    incr timed
  }
  puts $channel "$port [join $values { }]"
}

# The worst setup and hold slack of the whole level, exceptions included
set values [lmap kind {max min} { format %.3f [worst_slack -$kind] }]
puts $channel "(level) [join $values { }]"
close $channel

if {!$timed} {
  file delete $output_file.part
  error "no port of $level has a timed setup path"
}
file rename -force $output_file.part $output_file
puts "port slacks: $timed ports timed, written to $output_file"
