name,figure,value
isopod_hmb,bench_accesses_per_cycle,2.63
isopod_hmb,bench_hit_latency_cycles,8
isopod_hmb,bench_workload_end_ns,6833.8
isopod_hmb,bench_workload_start_ns,2385.8
isopod_hmb,cell_area_um2,17139.9
isopod_hmb,core_area_um2,48599.2
isopod_hmb,die_area_um2,50563.4
isopod_hmb,excepted_endpoints,7088
isopod_hmb,exceptions,12
isopod_hmb,hold_slack_ns,0.001758
isopod_hmb,max_delays_ns,6.111
isopod_hmb,period_ns,1.111
isopod_hmb,power_mw,101.606
isopod_hmb,setup_slack_ns,0.021852
isopod_hmb,synth_cells,76483
isopod_hmb,timed_endpoints,97078
isopod_hmb,wire_length_um,1.12172e+06
isopod_hmb_eco,bench_accesses_per_cycle,2.63
isopod_hmb_eco,bench_hit_latency_cycles,8
isopod_hmb_eco,bench_workload_end_ns,6833.8
isopod_hmb_eco,bench_workload_start_ns,2385.8
isopod_hmb_eco,cell_area_um2,17140.1
isopod_hmb_eco,core_area_um2,48599.2
isopod_hmb_eco,die_area_um2,50563.4
isopod_hmb_eco,excepted_endpoints,7090
isopod_hmb_eco,exceptions,12
isopod_hmb_eco,hold_slack_ns,0.001407
isopod_hmb_eco,max_delays_ns,6.111
isopod_hmb_eco,period_ns,1.111
isopod_hmb_eco,power_mw,101.606
isopod_hmb_eco,setup_slack_ns,0.021607
isopod_hmb_eco,synth_cells,76458
isopod_hmb_eco,timed_endpoints,97078
isopod_hmb_eco,wire_length_um,1.12184e+06
