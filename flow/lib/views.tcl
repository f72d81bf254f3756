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
# The drop analysis of the level above feeds a block's current into the
# middle of each supply pin shape. A pin that runs across the block would
# then take the whole block's current at one point, so each is written as
# pieces, one for each strap of its net on the routing layer below, cut
# halfway between those straps. The metal and the vias above it stay as
# they are.
proc supply_pin_pieces {net box} {
  set layer [$box getTechLayer]
  set below [[$layer getLowerLayer] getLowerLayer]
  set along_x [expr {[$box getDX] > [$box getDY]}]
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $below} continue
      if {$along_x} {
        if {[$wire yMin] > [$box yMin] || [$wire yMax] < [$box yMax]} continue
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$centre > [$box xMin] && $centre < [$box xMax]} { lappend centres $centre }
      } else {
        if {[$wire xMin] > [$box xMin] || [$wire xMax] < [$box xMax]} continue
        set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$centre > [$box yMin] && $centre < [$box yMax]} { lappend centres $centre }
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {$along_x} {
    set bounds [list [$box xMin]]
  } else {
    set bounds [list [$box yMin]]
  }
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend bounds [expr {([lindex $centres $index-1] + [lindex $centres $index]) / 2}]
  }
  lappend bounds [expr {$along_x ? [$box xMax] : [$box yMax]}]
  set pieces {}
  for {set index 1} {$index < [llength $bounds]} {incr index} {
    if {$along_x} {
      lappend pieces [list [lindex $bounds $index-1] [$box yMin] [lindex $bounds $index] [$box yMax]]
    } else {
      lappend pieces [list [$box xMin] [lindex $bounds $index-1] [$box xMax] [lindex $bounds $index]]
    }
  }
  return $pieces
}

if {$view eq "lef"} {
  read_db $stage_dir/final.odb
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set count 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set shapes [lmap box [$bpin getBoxes] {
          list [$box getTechLayer] [supply_pin_pieces $net $box]
        }]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          lassign $shape layer pieces
          foreach piece $pieces {
            odb::dbBox_create $bpin $layer {*}$piece
            incr count
          }
        }
        $bpin setPlacementStatus FIRM
      }
    }
    puts "[$net getName]: $count supply pin pieces"
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
foreach lib [read_list $tech_dir/lib_$view.txt] {
  read_liberty $lib
}

# A level that holds hardened blocks reads their views of the same corner,
# so that its own view keeps the paths through them.
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach lib $::env(BLOCK_VIEWS) {
    read_liberty $lib
  }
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
