# ----------------------------------------------------------------------
# net_layers.tcl    Router's own layer range for chosen nets
# ----------------------------------------------------------------------

# The range is kept in the database, so the later stages and the
# buffers that repairs put on these nets keep to it.
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}
