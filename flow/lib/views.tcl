# ----------------------------------------------------------------------
# views.tcl    Abstract and one-corner timing view of a routed block
# ----------------------------------------------------------------------

# Each corner is written in a session that loads that corner alone, since
# a view written with several corners loaded carries the slow corner's
# clock-to-output at every corner.
set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set design    $::env(DESIGN)
set tech_dir  $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
set views_dir $::env(VIEWS_DIR)
set view      $::env(VIEW)
file mkdir $views_dir

proc read_list {path} {
  set channel [open $path]
  set items [lmap line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set line
  }]
  close $channel
  return $items
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $stage_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
foreach lib [read_list $tech_dir/lib_$view.txt] {
  read_liberty $lib
}
read_db $stage_dir/final.odb
read_spef $stage_dir/final.spef

# The level above balances the block's clock pin by the mean of the
# view's earliest and latest clock tree paths. The early-clocked macros
# would pull that ahead of the registers at the ports, so their clock
# pins leave the clock in this session, which writes no database.
source $flow_dir/$design/clock.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $iterm disconnect
    }
  }
}

# The constraints go without set_driving_cell, which the timing model
# would add to every arc of the clock port.
set channel [open $::env(SDC_FILE)]
set lines [lmap line [split [read $channel] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  set line
}]
close $channel
set view_sdc $views_dir/${design}_$view.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_clock_latency
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
