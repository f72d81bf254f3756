# ----------------------------------------------------------------------
# stage_slack.tcl    Setup slack of the worst endpoints at one stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_session.tcl]

set stage       [setting STAGE]
set output_file [setting OUTPUT]
set endpoints   1000

set channel [open $output_file.part w]
puts $channel "# stage $stage of $level from $design_file"
puts $channel "# constraints $sdc_file clock_tree $clock_tree pre_tree_allowance $pre_tree_allowance"
puts $channel "# endpoint slack_ps"

# ======================================================================
# Stage: the worst endpoints by the stage's own estimate
# ======================================================================

if {$stage ne "signoff"} {
  set paths [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -scenes [lindex $corners 0]]
  set written 0
  foreach path $paths {
    if {$written == $endpoints} {
      break
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s %.3f" $endpoint [get_property $path slack]]
    incr written
  }
  if {$written < $endpoints} {
    error "only $written constrained setup endpoints, $endpoints needed"
  }
}

# ======================================================================
# Sign-off: the same endpoints on extracted parasitics
# ======================================================================

# Endpoints come from the stage files. One that is gone or unconstrained
# at sign-off is written as such and counts as a miss.
if {$stage eq "signoff"} {
  set names {}
  foreach stage_file [setting STAGE_FILES] {
    set input [open [need_file $stage_file]]
    foreach line [split [read $input] \n] {
      if {$line ne "" && ![string match "#*" $line]} {
        lappend names [lindex $line 0]
      }
    }
    close $input
  }
  if {![llength $names]} {
    error "no endpoints in [setting STAGE_FILES]"
  }
  foreach name [lsort -unique $names] {
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $name]
    } else {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      puts $channel "$name missing"
      continue
    }
    set slack [get_property $object slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      puts $channel "$name unconstrained"
    } else {
      puts $channel [format "%s %.3f" $name $slack]
    }
  }
}

close $channel
file rename -force $output_file.part $output_file
puts "stage $stage: endpoints written to $output_file"
