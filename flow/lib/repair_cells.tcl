# ----------------------------------------------------------------------
# repair_cells.tcl    Delay cells for hold repair, and their count
# ----------------------------------------------------------------------

# Delay cells serve hold repair alone, and the other buffers every other
# repair. A delay cell of another threshold voltage than the set-up's
# hold cells counts as a delay cell, and is barred from both.
set hold_cells    [read_list $tech_dir/hold_cells.txt]
set delay_bases   [lmap name $hold_cells {regsub {_[^_]+$} $name {}}]
set delay_cells   {}
set other_buffers {}
foreach cell [get_lib_cells *] {
  if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
  if {[regsub {_[^_]+$} [get_name $cell] {}] in $delay_bases} {
    lappend delay_cells $cell
  }
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers $cell
  }
}
set delay_names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
set_dont_use $delay_cells

# Hold repair keeps hold_setup_margin of setup slack, so that the delay
# cells it adds after each estimate do not take the slack that the stage
# margins count on. A level that sets none keeps nothing.
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0.0
}

proc repair_hold {margin} {
  unset_dont_use $::delay_cells
  set_dont_use $::other_buffers
  set kept {}
  if {[info exists ::hold_keeps_port_buffers] && [llength $::hold_keeps_port_buffers]} {
    set kept [input_port_buffers $::hold_keeps_port_buffers]
    set_dont_touch $kept
    puts "hold repair: [llength $kept] port buffers keep their size"
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin -hold_missed_only
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
  unset_dont_use $::other_buffers
  set_dont_use $::delay_cells
}

# Buffers driven straight from the named input ports
proc input_port_buffers {names} {
  set buffers {}
  foreach port [get_ports -quiet -filter "direction == input" $names] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend buffers $cell
      }
    }
  }
  return $buffers
}

# Delay cells of the design, and those in front of macro inputs
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return NULL
}

proc report_delay_cells {} {
  set block [ord::get_db_block]
  set on_macros 0
  set all 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::delay_names} {
      incr all
    }
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_inst $iterm]
      while {$driver ne "NULL" && [[$driver getMaster] getName] in $::delay_names} {
        incr on_macros
        set inputs [lmap pin [$driver getITerms] {
          if {![$pin isInputSignal]} continue
          set pin
        }]
        set driver [driver_inst [lindex $inputs 0]]
      }
    }
  }
  puts "delay cells: $all, of them on macro inputs: $on_macros"
}
