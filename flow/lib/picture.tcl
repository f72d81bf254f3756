# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a stage from its DEF
# ----------------------------------------------------------------------

foreach lef [split [string trim [read [open $::env(TECH_DIR)/lef.txt]]] \n] {
  if {![string match "#*" $lef]} {
    read_lef $lef
  }
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros, without the physical cells, the grid if asked
set grid [expr {[info exists ::env(SHOW_GRID)] ? $::env(SHOW_GRID) : "false"}]
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image -resolution $::env(RESOLUTION) {*}$area \
  -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(IMAGE_FILE)
