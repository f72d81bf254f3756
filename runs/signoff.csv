name,figure,value
dcmp_cluster,bench_egress_bytes_per_cycle_per_offset,4.171
dcmp_cluster,cell_area_um2,8928.41
dcmp_cluster,core_area_um2,747153
dcmp_cluster,die_area_um2,751015
dcmp_cluster,excepted_endpoints,0
dcmp_cluster,exceptions,2
dcmp_cluster,hold_slack_ns,0.005579
dcmp_cluster,period_ns,0.9375
dcmp_cluster,power_mw,933.754
dcmp_cluster,setup_slack_ns,0.005819
dcmp_cluster,synth_cells,42602
dcmp_cluster,timed_endpoints,58890
dcmp_cluster,wire_length_um,2.08132e+06
dcmp_engine,bench_copy_latency_cycles,10
dcmp_engine,cell_area_um2,12750.8
dcmp_engine,core_area_um2,66932.9
dcmp_engine,die_area_um2,68055.2
dcmp_engine,excepted_endpoints,0
dcmp_engine,exceptions,2
dcmp_engine,hold_slack_ns,0.008967
dcmp_engine,period_ns,0.9375
dcmp_engine,power_mw,112.029
dcmp_engine,setup_slack_ns,0.036736
dcmp_engine,synth_cells,61272
dcmp_engine,timed_endpoints,78158
dcmp_engine,wire_length_um,1.61686e+06
