# ----------------------------------------------------------------------
# route_checks.tcl    Router's own checks of the routed wires
# ----------------------------------------------------------------------

# Rule check of the wires as they are, written to a report. The router's
# own count of what it found is returned, for the caller to hold the
# report against.
proc check_route_rules {report} {
  detailed_route -check_only -output_drc $report
  drt::detailed_route_num_drvs
}

# Opens, dead ends, rings and joints by metal alone, the first 20 listed
# in the log
proc count_wiring_faults {} {
  check_wiring
}
