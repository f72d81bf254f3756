# ----------------------------------------------------------------------
# track_shares.tcl    Global-route wire length of every net by layer
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] timing_session.tcl]

set output_dir [setting OUTPUT_DIR]
set layers     [setting LAYERS]

if {$estimate ne "global_routing"} {
  error "track shares need global-route estimates: set ESTIMATE to global_routing"
}

# With 1 fF/um on one layer and next to nothing on the others, the
# estimated capacitance of a net is its global-route length on that layer.
file mkdir $output_dir
foreach layer $layers {
  foreach other {M1 M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-9}]
  }
  estimate_parasitics -global_routing -spef_file $output_dir/$layer.spef
  puts "track shares: lengths on $layer written to $output_dir/$layer.spef"
}
