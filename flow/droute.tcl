source flow/settings.tcl
source flow/backend_settings.tcl
read_db $flow_dir/groute.odb
source flow/corners.tcl
read_guides $flow_dir/route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The database is written straight after routing; fill is the next stage's.
detailed_route -output_drc $flow_dir/droute_drc.rpt -save_guide_updates -verbose 1
write_db $flow_dir/droute.odb
