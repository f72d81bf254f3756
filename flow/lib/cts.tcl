# ----------------------------------------------------------------------
# cts.tcl    Clock tree, early macro clocks and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_detail
source $flow_dir/$design/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $stage_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on the layer that carries them, well below
# the set-up's average wire resistance.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# The early-clocked macros get a clock latency on their clock pins that
# lies early_clock_latency off the registers', and the tree builds it as
# skew, at the slow corner.
proc clock_pins {names} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set early_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} continue
  $inst getName
}]
set early_clock_pins [clock_pins $early_macros]
if {[llength $early_clock_pins]} {
  set_clock_latency $early_clock_latency $early_clock_pins
}

# The router's own option that builds pin latency as skew comes from the
# tool's make include.
set clock_skew_options $::env(CLOCK_SKEW_OPTIONS)
set clock_cells [read_list $tech_dir/cts_cells.txt]

# ----------------------------------------------------------------------
# Trunks for blocks and registers
# ----------------------------------------------------------------------
# A level that sets block_trunks hangs the hardened blocks and its own
# registers of each clock on two buffers beside the clock pin, and each
# gets a tree of its own. The registers are later delayed to the blocks'
# inner clock on their trunk, ahead of the split, which every path between
# two of them shares, in place of delay chains in the branches that the
# timing derate counts on both sides of a path.
proc clock_pin_location {net} {
  set box [[lindex [$net getBTerms] 0] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 2.0}]
}

# The net that a trunk's buffer drives, by the buffer's name, since the
# tree builder makes its nets anew
proc trunk_net {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  if {$inst eq "NULL"} {
    error "trunk buffer $buffer is gone"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "trunk buffer $buffer drives no net"
}

proc pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set tree_nets {}
set trunks {}
set trunk_clocks {}
if {[info exists block_trunks] && $block_trunks} {
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set root [$block findNet [get_full_name $port]]
    set block_pins {}
    set register_pins {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend block_pins [pin_of $iterm]
      } else {
        lappend register_pins [pin_of $iterm]
      }
    }
    if {![llength $block_pins]} {
      lappend tree_nets $root
      continue
    }
    set name [get_full_name $clock]
    set location [clock_pin_location $root]
    set block_buffer [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins $block_pins \
      -location $location -buffer_name ${name}_blocks -net_name ${name}_blocks]
    set register_buffer [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins $register_pins \
      -location $location -buffer_name ${name}_registers -net_name ${name}_registers]
    foreach buffer [list $block_buffer $register_buffer] {
      lappend tree_nets [trunk_net [get_full_name $buffer]]
      lappend trunks [get_full_name $buffer]
    }
    lappend trunk_clocks $name
    puts "$name: [llength $block_pins] block clock pins and [llength $register_pins] others on two trunks"
  }
  # Nets behind gates and buffers of the design get trees too
  set todo $tree_nets
  set tree_nets {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  set clock_skew_options [concat $clock_skew_options -clk_nets [list [lmap net $tree_nets {$net getName}]]]
  puts "trees on [llength $tree_nets] nets"
}

clock_tree_synthesis -buf_list $clock_cells -max_skew $clock_max_skew {*}$clock_skew_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt

# ----------------------------------------------------------------------
# Clocks that follow another
# ----------------------------------------------------------------------
# A clock of the same source as a later clock, whose registers exchange
# data with that clock's, gets buffers at its root until the mean clock
# arrival at its registers meets the later clock's, at the slow corner.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_register_arrival {clock scene} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    clock_arrival $pin $scene
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Registers on their trunk meet the blocks' inner clock: the mean of
# each block's clock pin arrival and the insertion delay of its view at
# the slow corner (the level's block views, ENGINE_VIEWS_DIR), by buffers
# at the root of whichever trunk arrives early.
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    set open  [string first "values(\"" $text $start]
    if {$start < 0 || $open < 0} {
      error "no $kind in $lib_file"
    }
    set close [string first "\"" $text [expr {$open + 8}]]
    set values [split [string range $text [expr {$open + 8}] [expr {$close - 1}]] ,]
    # the first table is the rising edge; its column at 20 ps of input transition
    lappend delays [lindex $values 3]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

proc block_inner_arrival {clock scene} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [get_name [sta::db_inst_to_sta $inst]]] -filter "direction == input"] {
      if {[get_property $pin is_clock] != 1} continue
      set master [[$inst getMaster] getName]
      lappend arrivals [expr {[clock_arrival $pin $scene] + [view_insertion $::env(ENGINE_VIEWS_DIR)/${master}_slow.lib]}]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

if {[llength $trunks]} {
  lassign $trunks block_trunk register_trunk
  set clock [lindex $trunk_clocks 0]
  set stages 0
  while 1 {
    set blocks    [block_inner_arrival $clock slow]
    set registers [mean_register_arrival $clock slow]
    if {abs($blocks - $registers) <= $trunk_tolerance} break
    if {[incr stages] > 40} {
      error "$clock: trunks not met with 40 buffers"
    }
    set early [trunk_net [expr {$registers < $blocks ? $register_trunk : $block_trunk}]]
    foreach iterm [$early getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set location [list [expr {[lindex [$driver getAvgXY] 1] / double($dbu)}] \
      [expr {[lindex [$driver getAvgXY] 2] / double($dbu)}]]
    insert_buffer -buffer_cell [lindex $clock_cells 0] -net [get_nets [$early getName]] -location $location \
      -buffer_name ${clock}_trunk_delay
    estimate_parasitics -placement
  }
  puts "$clock: $stages buffers on the trunks, registers at [format %.1f [mean_register_arrival $clock slow]] ps,\
    blocks' inner clock at [format %.1f [block_inner_arrival $clock slow]] ps"
}

foreach {follower leader} $following_clocks {
  set target [mean_register_arrival $leader slow]
  set port   [lindex [get_property [get_clocks $follower] sources] 0]
  set root   [$block findNet [get_full_name $port]]
  set location [clock_pin_location $root]
  set stages 0
  while {[mean_register_arrival $follower slow] < $target - $follow_tolerance} {
    if {[incr stages] > 100} {
      error "$follower does not reach $leader with 100 buffers at its root"
    }
    insert_buffer -buffer_cell [lindex $clock_cells 0] -net [get_nets [$root getName]] -location $location \
      -buffer_name ${follower}_delay
    estimate_parasitics -placement
  }
  puts "$follower: $stages buffers at the root, registers at [format %.1f [mean_register_arrival $follower slow]] ps\
    against [format %.1f $target] ps of $leader"
}

# Lead of each macro clock on its input registers
proc input_register_arrival {pin scene} {
  set macro  [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set arrivals [lmap start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_clock] != 1 || [get_cells -of_objects $start] eq $macro} continue
    clock_arrival $start $scene
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set lead_report [open $report_dir/cts_macro_clocks.rpt w]
puts $lead_report [format "%-40s %10s %10s %10s %10s" pin registers_fast macro_fast lead_fast lead_slow]
foreach pin $early_clock_pins {
  set registers [input_register_arrival $pin fast]
  set macro     [clock_arrival $pin fast]
  set lead_slow [expr {[input_register_arrival $pin slow] - [clock_arrival $pin slow]}]
  puts $lead_report [format "%-40s %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $registers $macro \
    [expr {$registers - $macro}] $lead_slow]
}
close $lead_report

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Port delays count from the mean register clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
source $flow_dir/lib/repair_cells.tcl

set cts_setup_margin 45.0
repair_design_all_modes
repair_timing -setup -setup_margin $cts_setup_margin

# Hold at both corners, with the delay cells
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_delay_cells

report_design_area
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] -filter "direction == input"]
if {[llength $macro_inputs]} {
  report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 10 -endpoint_path_count 1 \
    > $report_dir/cts_macro_hold.rpt
}
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report_dir/cts_latency.rpt
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage cts
