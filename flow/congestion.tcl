source flow/settings.tcl
read_db $flow_dir/place.odb
source flow/libraries.tcl

# Global route of the placed design for its overflow only; nothing is kept.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $flow_dir/place_congestion.rpt
