# CLOCK TREE STAGE, PART 2: MIRRORING
# flow/cts.tcl builds the tree, repairs and legalises, and writes the
# database after detailed placement. optimize_mirroring then runs here, first
# in a fresh session: at the end of the long clock tree session it gave a
# different database each time, while in six fresh sessions (at 1 and at 6
# threads) on the same detailed-placement database it gave the same one
# every time (runs/clean_build.rst).
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/cts_dpl.odb

# Spare clock gates are held again now that the tree is built
set spare_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_gates
  }
}
puts "CTS $spare_gates spare clock gates set dont_touch"

optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/cts.odb

# REPORTS
set ::clock_tree_built 1
source flow/timing_setup.tcl
estimate_parasitics -placement
report_stage cts
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
