name,figure,value
dcmp_cluster,bench_egress_bytes_per_cycle_per_offset,4.171
dcmp_cluster,cell_area_um2,8952.35
dcmp_cluster,core_area_um2,747153
dcmp_cluster,die_area_um2,751015
dcmp_cluster,excepted_endpoints,0
dcmp_cluster,exceptions,2
dcmp_cluster,hold_slack_ns,0.003441
dcmp_cluster,period_ns,0.9375
dcmp_cluster,power_mw,933.605
dcmp_cluster,setup_slack_ns,0.004565
dcmp_cluster,synth_cells,43315
dcmp_cluster,timed_endpoints,58890
dcmp_cluster,wire_length_um,2.06064e+06
dcmp_engine,bench_copy_latency_cycles,10
dcmp_engine,cell_area_um2,12837.8
dcmp_engine,core_area_um2,66932.9
dcmp_engine,die_area_um2,68055.2
dcmp_engine,excepted_endpoints,0
dcmp_engine,exceptions,2
dcmp_engine,hold_slack_ns,0.009875
dcmp_engine,period_ns,0.9375
dcmp_engine,power_mw,112.092
dcmp_engine,setup_slack_ns,0.055018
dcmp_engine,synth_cells,61272
dcmp_engine,timed_endpoints,78158
dcmp_engine,wire_length_um,1.62083e+06
