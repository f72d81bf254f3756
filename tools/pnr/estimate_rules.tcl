# ----------------------------------------------------------------------
# estimate_rules.tcl    Router's wire estimates from extraction rules
# ----------------------------------------------------------------------

# Estimates of wire resistance and capacitance, from placement or from the
# global routes, are worked out from the extraction rules file that is
# named, in place of the per-layer values set before. A later set_wire_rc
# or set_layer_rc ends this, so a script names the rules again after one.
proc estimate_from_rules {rules_file} {
  set_extraction_rules_file $rules_file
}
