source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
set flow_dir $::env(ECO_DIR)
read_db $flow_dir/eco3_placed.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
read_guides $flow_dir/eco3.guide
set block [ord::get_db_block]

# DETAILED ROUTE
# Only the patched nets and their neighbours have lost their wires. Kept
# wires whose access points moved, or that end on a worker box edge inside
# a pin, lose theirs as in the ECO rounds.
source flow/eco_access.tcl
detailed_route -output_drc $flow_dir/eco3_drc.rpt -verbose 1
set drvs [detailed_route_num_drvs]
puts "ECO ROUTE ended with $drvs violations"
write_db $flow_dir/eco3.odb

# REPORTS
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco3_after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco3_after.spef
  }
  report_stage eco3
} message]} {
  puts "ECO report failed: $message"
}
if {$drvs > 0} {
  exit 1
}
