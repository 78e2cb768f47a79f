source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/isopod_hmb_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_pnr
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/groute_congestion.rpt -allow_congestion -verbose

# REPAIR
estimate_parasitics -global_routing
report_stage groute_before_repair
global_route -start_incremental
repair_design
# Hold buffers are sized on placement estimates. With global-route
# parasitics every inserted buffer reroutes its nets, which took over half
# an hour without an end in sight.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_repair.rpt -allow_congestion

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
write_guides $flow_dir/route.guide
write_db $flow_dir/groute.odb

# REPORTS
estimate_parasitics -global_routing
report_stage groute
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
