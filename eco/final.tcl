source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
set flow_dir $::env(ECO_DIR)
read_db $flow_dir/eco3.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# FILL
filler_placement [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/final_antenna.rpt

# OUTPUTS
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}

# REPORTS
if {[catch {
  report_stage final
  foreach corner {slow fast} {
    puts "CORNER $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} message]} {
  puts "FINAL report failed: $message"
}
