# ----------------------------------------------------------------------
# handoff_sdc.tcl    Standalone constraints of a routed level
# ----------------------------------------------------------------------

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set root_dir  [file dirname $flow_dir]
set tech_dir  $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
set sdc_file  $::env(SDC_FILE)
set output    $::env(HANDOFF_SDC)
set corner    $::env(VIEW_CORNER)

# Libraries of the corner
set channel [open $tech_dir/lib_$corner.txt]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  read_liberty $line
}
close $channel

if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach lib $::env(BLOCK_VIEWS) {
    read_liberty $lib
  }
}
read_db $stage_dir/final.odb
read_spef $stage_dir/final.spef

# The port budgets count from the register nearest the mean clock
# arrival, which the committed file finds with a script of the sign-off
# machine. Read with the tree built, each budget becomes a plain delay
# against that register's clock pin, which the written file keeps.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_sdc -digits 6 $output.part

# Every budget of the committed files counts from the mean arrival, so a
# delay without a reference pin means the tree was not seen.
set channel [open $output.part]
set text [read $channel]
close $channel
set delays     [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .* -reference_pin } $text]
puts "$output: $referenced of $delays port delays with a reference pin"
if {$delays == 0 || $referenced != $delays} {
  file delete $output.part
  error "$output: port delays without a reference pin"
}

# The written file has no set_units, so its header names the units.
with_output_to_variable units report_units
regexp {time 1(\S+)} $units -> time_unit
regexp {capacitance 1(\S+)} $units -> capacitance_unit
set source   [string map [list $root_dir/ ""] $sdc_file]
set database [string map [list $root_dir/ ""] $stage_dir]
set channel [open $output w]
puts $channel "# Generated from $source on $database/final.odb and final.spef at the $corner corner, in $time_unit and $capacitance_unit; edit the source, not this file"
puts -nonewline $channel $text
close $channel
file delete $output.part
