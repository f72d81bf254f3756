# ----------------------------------------------------------------------
# pdn.tcl    Engine power grid, M1 rails to M6 supply pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Strap pitch and width
# ----------------------------------------------------------------------
# The engine's share of the static drop is 0.8% of 0.70 V, 5.6 mV a
# rail. The workload draws 112 mW: 96 mW in the 16 window macros and
# 16 mW in the cells, at up to 3.9 uA/um2 over 10.8 um squares. The
# largest single loads are clock buffers of 27 uA.
#
#   rails     M1 and M2, 18 nm, joined along their length    28 ohm/um
#   M5 strap  0.120 um                                      3.9 ohm/um
#   M2 to M5  stacked vias at each rail crossing              20 ohm
#   M5 to M6  via of two bar cuts                            5.9 ohm
#
# A buffer on a rail between two straps p apart drops at most I*r*p/4,
# and one at a rail end x beyond the last strap I*r*x. With p = 5.4 um
# the first is 1.0 mV. An M5 strap collects J*p of current per um and
# is fed from M6 every p6, so it drops J*p*r*p6^2/8 and each M5 to M6
# via carries J*p*p6. With p6 = 5.4 um that is 0.3 mV on the strap and
# 0.7 mV in the via. The stacked via under the buffer adds 0.3 mV, and
# 0.5 mV at a rail end, where it carries the whole current. So a rail
# may run on at most (5.6 - 1.5) mV / (27 uA * 28 ohm/um) = 5.4 um
# beyond its last strap. The pin channels are 11.3 um wide and need
# straps at both of their ends: with one strap pair a channel, buffers
# 10 um from it dropped 8 to 9 mV.
set strap_pitch_limit   5.4
set rail_end_limit      5.4

# ----------------------------------------------------------------------
# Strap phase
# ----------------------------------------------------------------------
# The M5 straps repeat at a sixth of the macro column pitch, so every
# pin channel sees the same straps. The first pair stands just inside
# the west end of a channel's rows, and since those rows are two
# pitches and 0.5 um long, the third pair ends just inside their east
# end.
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set core      [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]

set column_pitch [expr {([$core xMax] - [$core xMin]) / double($dbu) / $macro_columns}]
set strap_pitch  [expr {round($column_pitch / 6 * $dbu) / double($dbu)}]
if {$strap_pitch > $strap_pitch_limit} {
  error "grid: M5 strap pitch [format %.3f $strap_pitch] um is above the $strap_pitch_limit um that the drop allows"
}

set channel_west {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] > [$core xMin]} {
    lappend channel_west [expr {[[$row getBBox] xMin] / double($dbu)}]
  }
}
set channel_west [tcl::mathfunc::min {*}$channel_west]

# Each set holds a VSS and a VDD strap, 0.336 um apart. The offset sets
# the centre of the first, 70 nm inside the row end, so that the via
# pads stay on the rails.
set strap_width   0.120
set strap_spacing 0.216
set strap_offset  [expr {fmod($channel_west + 0.070 - $core_west, $strap_pitch)}]
puts [format "grid: M5 straps every %.3f um from %.3f um, channels from %.3f um" \
  $strap_pitch [expr {$core_west + $strap_offset}] $channel_west]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Cell rows
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.224 -pitch 5.400 -offset 2.700
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Window macros
# The macro supply pins run across the macro on M4, every 0.768 um for
# each net, so M5 straps over the macro pick them up and join the M6
# straps of the core grid.
define_pdn_grid -name window -macro -cells $window_macro -halo 0
add_pdn_stripe -grid window -layer M5 -width 0.120 -spacing 0.216 -pitch 2.700 -offset 1.350
add_pdn_connect -grid window -layers {M4 M5}
add_pdn_connect -grid window -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Rail ends
# ----------------------------------------------------------------------
# Every M2 rail must have its first and last via up to M5 within the
# limit above of its ends.
proc rail_vias {net_name} {
  set rails {}
  set vias  {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          lappend vias [$wire getViaXY]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return [list $rails $vias]
}

set worst_end 0.0
foreach net_name {VDD VSS} {
  lassign [rail_vias $net_name] rails vias
  set by_row [dict create]
  foreach via $vias {
    dict lappend by_row [lindex $via 1] [lindex $via 0]
  }
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs [lmap y [dict keys $by_row] {
      if {$y < $y0 || $y > $y1} continue
      lmap x [dict get $by_row $y] {
        if {$x < $x0 || $x > $x1} continue
        set x
      }
    }]
    set xs [concat {*}$xs]
    if {![llength $xs]} {
      error "grid: the $net_name rail at y [expr {$y0 / double($dbu)}] um reaches no M5 strap"
    }
    set west [expr {([tcl::mathfunc::min {*}$xs] - $x0) / double($dbu)}]
    set east [expr {($x1 - [tcl::mathfunc::max {*}$xs]) / double($dbu)}]
    set worst_end [expr {max($worst_end, $west, $east)}]
  }
}
puts [format "grid: rails run at most %.3f um beyond their last via to M5" $worst_end]
if {$worst_end > $rail_end_limit} {
  error "grid: rails run [format %.3f $worst_end] um beyond their last via to M5, more than $rail_end_limit um"
}
