# ----------------------------------------------------------------------
# path_delays.tcl    Data path delays of the worst setup paths
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_session.tcl]

set output_file [setting OUTPUT]
set count       1000
set corner      [lindex $corners 0]

proc path_delay {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [expr {$last - $first}]
}

set channel [open $output_file.part w]
puts $channel "# path delays of $level from $design_file"
puts $channel "# endpoint delay_ps pins"

# ======================================================================
# Estimate: the worst setup paths, one to an endpoint
# ======================================================================

if {![info exists ::env(PATH_FILE)]} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -scenes $corner]
  set written 0
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    puts $channel [format "%s %.3f %s" [lindex $pins end] [path_delay $path] $pins]
    incr written
  }
  if {$written < $count} {
    error "only $written setup paths, $count needed"
  }
}

# ======================================================================
# Extracted: the same paths, pin by pin
# ======================================================================

# A path is looked up through every pin it had, so that the same cells and
# nets are compared. One that no longer exists is written as missing.
if {[info exists ::env(PATH_FILE)]} {
  set input [open [need_file $::env(PATH_FILE)]]
  set lines [split [read $input] \n]
  close $input
  set read 0
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    incr read
    set pins [lrange $line 2 end]
    set endpoint [lindex $pins end]
    set arguments [list -from [lindex $pins 0]]
    foreach pin [lrange $pins 1 end-1] {
      lappend arguments -through $pin
    }
    lappend arguments -to $endpoint
    if {[catch {find_timing_paths -path_delay max -scenes $corner {*}$arguments} found] || ![llength $found]} {
      puts $channel "$endpoint missing"
      continue
    }
    puts $channel [format "%s %.3f" $endpoint [path_delay [lindex $found 0]]]
  }
  if {!$read} {
    error "no paths in $::env(PATH_FILE)"
  }
}

close $channel
file rename -force $output_file.part $output_file
puts "path delays written to $output_file"
