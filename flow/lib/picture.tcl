# ----------------------------------------------------------------------
# picture.tcl    Placement picture of a level from its DEF
# ----------------------------------------------------------------------

set def_file    $::env(DEF_FILE)
set image_file  $::env(IMAGE_FILE)
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set extra_lefs  [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}]

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
set lefs {}
foreach lef [split [string trim [read [open $::env(TECH_DIR)/lef.txt]]] \n] {
  if {![string match "#*" $lef]} {
    lappend lefs $lef
  }
}
foreach lef [concat $lefs $extra_lefs] {
  read_lef $lef
}
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Partition content
# ----------------------------------------------------------------------
# At the top a partition is only its abstract. Its macros and logic cells
# are read from its own DEF into a second database and copied into every
# instance of it, in memory only, so that the picture shows what each
# engine holds. Fill and tap cells are left out.
set partition_master {}
if {[info exists ::env(PARTITION_DEF)] && $::env(PARTITION_DEF) ne ""} {
  set partition_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $partition_db $lef
  }
  odb::read_def [$partition_db getTech] $::env(PARTITION_DEF)
  set partition        [[$partition_db getChip] getBlock]
  set partition_master [$partition getName]

  set instances 0
  set copies    0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    incr instances
    set outer [$inst getTransform]
    foreach cell [$partition getInsts] {
      set master [$cell getMaster]
      if {![$master isBlock] && [$master getType] ne "CORE"} continue
      set copy [odb::dbInst_create $block [$db findMaster [$master getName]] "[$inst getName]/[$cell getName]"]
      set transform [$cell getTransform]
      $transform concat $outer
      $copy setTransform $transform
      $copy setPlacementStatus FIRM
      incr copies
    }
  }
  if {$instances == 0} {
    error "picture: no instance of $partition_master in [$block getName]"
  }
  puts "picture: $copies cells of $partition_master copied into $instances instances"
}

# ----------------------------------------------------------------------
# Ports by edge and bus
# ----------------------------------------------------------------------
set buses      {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] >= [$die yMax]} {
    dict lappend buses north [list [$bterm getName] $x]
  } elseif {[$box yMin] <= [$die yMin]} {
    dict lappend buses south [list [$bterm getName] $x]
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend buses west [list [$bterm getName] $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    dict lappend buses east [list [$bterm getName] $y]
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend pin_layers [[$pin_box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]

# A bus that holds an eighth of its edge's ports is named at its middle,
# on the west and east edges by its interface alone to keep the margins
# narrow.
set port_labels {}
dict for {edge ports} $buses {
  set members {}
  foreach port $ports {
    lassign $port name position
    set bit {}
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set bus $name
    }
    dict lappend members $bus [list $position $bit]
  }
  set labels {}
  dict for {bus pins} $members {
    if {8 * [llength $pins] < [llength $ports]} continue
    set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
    set text $bus
    if {$edge in {west east}} {
      set text [regsub {_[^_]*$} $bus {}]
    } elseif {[lindex $pins 0 1] ne ""} {
      set bits [lsort -integer [lmap pin $pins {lindex $pin 1}]]
      set text "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
    }
    lappend labels [list [lindex $positions 0] [lindex $positions end] $text [regsub {_[^_]*$} $bus {}]]
  }
  dict set port_labels $edge [lsort -real -index 0 $labels]
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
set label_size      13
set label_colour    #202020
set marker_reach    0.025
set port_colour     #c62828
set macro_group     7
set partition_group 12
set die_x0          [expr {[$die xMin] / double($dbu)}]
set die_y0          [expr {[$die yMin] / double($dbu)}]
set die_x1          [expr {[$die xMax] / double($dbu)}]
set die_y1          [expr {[$die yMax] / double($dbu)}]
set row_height      [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Text extent in microns at a scale, from the label size in pixels
proc text_width {text scale} {
  expr {0.75 * $::label_size * [string length $text] * $scale}
}

# Labels of one edge that would overlap at a scale are merged into one
# that names their interfaces (the bus name without its last word).
proc merged_labels {edge scale} {
  set merged {}
  foreach label [dict get $::port_labels $edge] {
    if {[llength $merged]} {
      lassign [lindex $merged end] start end text interfaces
      lassign $label next_start next_end next_text next_interfaces
      set distance [expr {($next_start + $next_end - $start - $end) / 2.0}]
      if {$edge in {north south}} {
        set room [expr {([text_width $text $scale] + [text_width $next_text $scale]) / 2.0}]
      } else {
        set room [expr {1.5 * $::label_size * $scale}]
      }
      if {$distance < $room} {
        set interfaces [lsort -unique [concat $interfaces $next_interfaces]]
        lset merged end [list $start $next_end [join $interfaces ", "] $interfaces]
        continue
      }
    }
    lassign $label start end text interface
    lappend merged [list $start $end $text [list $interface]]
  }
  return $merged
}

# Area round the die, with room on each edge for the pin markers and
# the edge's labels
proc picture_area {width with_labels} {
  global die_x0 die_y0 die_x1 die_y1 port_labels
  set scale [expr {($die_x1 - $die_x0) / $width}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set clear  [expr {$::marker_reach * $width * $scale}]
    set margin [dict create north $clear south $clear west $clear east $clear]
    if {$with_labels} {
      dict for {edge labels} $port_labels {
        foreach label [merged_labels $edge $scale] {
          if {$edge in {north south}} {
            set room [expr {$clear + 2 * $::label_size * $scale}]
          } else {
            set room [expr {1.5 * $clear + [text_width [lindex $label 2] $scale]}]
          }
          dict set margin $edge [expr {max([dict get $margin $edge], $room)}]
        }
      }
    }
    set scale [expr {($die_x1 - $die_x0 + [dict get $margin west] + [dict get $margin east]) / $width}]
  }
  return [list [expr {$die_x0 - [dict get $margin west]}] [expr {$die_y0 - [dict get $margin south]}] \
    [expr {$die_x1 + [dict get $margin east]}] [expr {$die_y1 + [dict get $margin north]}] $scale]
}

# The viewer leaves out cells less than a pixel high, so a picture whose
# rows would be thinner than that is drawn larger, with labels to match,
# and then scaled down. The pin markers reach about 2% of the picture's
# width out from the die, and the labels stand just beyond them.
proc save_picture {path width with_labels} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [picture_area $width $with_labels] x0 y0 x1 y1 scale
  set factor [expr {max(1, int(ceil($scale / $::row_height)))}]
  set gap    [expr {$::marker_reach * $width * $scale}]

  gui::clear_labels
  if {$with_labels} {
    set size [expr {$factor * $::label_size}]
    dict for {edge labels} $::port_labels {
      foreach label [merged_labels $edge $scale] {
        lassign $label start end text
        set middle [expr {($start + $end) / 2.0}]
        switch $edge {
          north {gui::add_label $middle [expr {$die_y1 + $gap}] $text "bottom center" $::label_colour $size}
          south {gui::add_label $middle [expr {$die_y0 - $gap}] $text "top center" $::label_colour $size}
          west  {gui::add_label [expr {$die_x0 - $gap}] $middle $text "right center" $::label_colour $size}
          east  {gui::add_label [expr {$die_x1 + $gap}] $middle $text "left center" $::label_colour $size}
        }
      }
    }
  }

  # The viewer only warns when it cannot write a picture. A palette of
  # 64 colours keeps the file a quarter of the size, with no visible change.
  file mkdir [file dirname $path]
  file delete $path
  set render [file rootname $path].render.png
  save_image -area [list $x0 $y0 $x1 $y1] -width [expr {$factor * $width}] $render
  if {![file exists $render]} {
    error "picture: $render was not written"
  }
  exec magick $render -filter Box -resize ${width}x> -colors 64 PNG8:$path
  file delete $render
  puts "picture: $path, $width pixels wide, drawn $factor times larger"
}

proc draw_picture {} {
  global block partition_master image_file image_width

  # Placement only, on white
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Regions" visible false

  # Ports
  foreach layer $::pin_layers {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $::port_colour
  }

  # Macros in light blue, partitions in light pink
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
      gui::highlight_inst [$inst getName] $::partition_group
    } elseif {[$master isBlock]} {
      gui::highlight_inst [$inst getName] $::macro_group
    }
  }

  save_picture $image_file $image_width true
  if {[info exists ::env(SMALL_IMAGE_FILE)] && $::env(SMALL_IMAGE_FILE) ne ""} {
    set small_width [expr {[info exists ::env(SMALL_IMAGE_WIDTH)] ? $::env(SMALL_IMAGE_WIDTH) : 600}]
    save_picture $::env(SMALL_IMAGE_FILE) $small_width false
  }
}

gui::show draw_picture false
