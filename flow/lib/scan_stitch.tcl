# ----------------------------------------------------------------------
# scan_stitch.tcl    Stitch balanced scan chains by location
# ----------------------------------------------------------------------

# Flops are taken clock by clock, each clock's flops in a serpentine over
# vertical strips, and the sequence is cut into scan_chains chains of
# equal length. Each chain then runs away from its ports and back, down
# the western half of its flops and up the eastern half (mirrored when
# the ports are on the south side). A lockup latch, transparent while
# the launching clock is low, sits where a chain changes clock.
set block [ord::get_db_block]
set db    [ord::get_db]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    set clock_pin [lsearch -inline -glob [lmap pin $inputs {[$pin getMTerm] getName}] CLK]
    if {$clock_pin ne ""} {
      set net [[$driver findITerm $clock_pin] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return "net [[$iterm getNet] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# Serpentine order over strips
set core       [$block getCoreArea]
set strip      [expr {([$core xMax] - [$core xMin]) / double($scan_chains)}]
set sequence   {}
foreach domain [lsort [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [location $inst] x y
    set column [expr {min($scan_chains - 1, int(($x - [$core xMin]) / $strip))}]
    set key    [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lindex $item 2]
  }
}

set flop_count [llength $sequence]
puts "scan: $flop_count flops on [dict size $domains] clock(s) into $scan_chains chains"
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flops on $domain"
}

# Tied-off scan outputs. The constant that the netlist drives on a scan
# output port, with any buffers on the way, goes once its net has no load.
proc remove_unloaded {net} {
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set outputs [lmap iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $outputs] != 1} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc free_port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net   [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_unloaded $net
  }
  return $bterm
}

proc output_net {inst} {
  set block  [ord::get_db_block]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out]
    $output connect $net
  }
  return [$output getNet]
}

# Down the western half of a set of flops and up the eastern half, seen
# from the port side
proc out_and_back {flops port_side} {
  set xs     [lsort -integer [lmap inst $flops {lindex [location $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set out    {}
  set back   {}
  foreach inst $flops {
    lassign [location $inst] x y
    if {$x < $middle} {lappend out [list $y $inst]} else {lappend back [list $y $inst]}
  }
  set away   [expr {$port_side eq "north" ? "-decreasing" : "-increasing"}]
  set toward [expr {$port_side eq "north" ? "-increasing" : "-decreasing"}]
  return [concat \
    [lmap item [lsort -integer $away -index 0 $out] {lindex $item 1}] \
    [lmap item [lsort -integer $toward -index 0 $back] {lindex $item 1}]]
}

set latch_master [$db findMaster $scan_lockup_cell]
set lockups      0
set position     0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set flops  [lrange $sequence $position [expr {$position + $length - 1}]]
  incr position $length

  # Out and back, clock by clock
  set runs [dict create]
  foreach inst $flops {
    dict lappend runs [clock_root [$inst findITerm CLK]] $inst
  }
  set flops {}
  dict for {domain run} $runs {
    lappend flops {*}[out_and_back $run $scan_port_side]
  }

  # Scan input port to the first flop
  set scan_in_net [[$block findBTerm "scan_in\[[expr {$scan_port_offset + $chain}]\]"] getNet]
  [[lindex $flops 0] findITerm SI] connect $scan_in_net

  # Flop to flop
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops [expr {$index - 1}]]
    set current  [lindex $flops $index]
    set net      [output_net $previous]
    set previous_clock [clock_root [$previous findITerm CLK]]
    if {$previous_clock ne [clock_root [$current findITerm CLK]]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$current getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$current findITerm SI] connect $net
  }

  # Last flop to the scan output port
  set bterm [free_port_net "scan_out\[[expr {$scan_port_offset + $chain}]\]"]
  $bterm connect [output_net [lindex $flops end]]
  puts "scan: chain $chain, $length flops"
}
puts "scan: $lockups lockup latches"

# New latches join the supply nets
global_connect
