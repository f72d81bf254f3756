# ----------------------------------------------------------------------
# report_place.tcl    Timing and congestion of the placed design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place_detail

set report_dir $stage_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slow corner timing on placement estimates
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 1000 -format end > $report_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Congestion from a global route
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
