source flow/settings.tcl
source flow/report.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $flow_dir}]
set sdc_file [expr {[info exists ::env(BANK_PATHS_SDC)] ? $::env(BANK_PATHS_SDC) : "constraints/isopod_hmb_func.sdc"}]
read_db $flow_dir/$stage.odb
source flow/libraries.tcl

# A late Vt swap can bring in a flavour that the flow's libraries leave out
set extra_flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && $flavour ni $vt_flavours} {
    lappend extra_flavours $flavour
  }
}
if {[llength $extra_flavours]} {
  set vt_flavours [lsort -unique $extra_flavours]
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
}

# CLOCKS AND PARASITICS
set clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc $sdc_file
source $platform/setRC.tcl
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
  set parasitics "extracted ($flow_dir/$stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Worst setup slack of each hit pipeline stage in each bank
proc worst {label args} {
  incr ::stages
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    incr ::misses
    return [format "%-10s %9s" $label -]
  }
  set path_end [lindex $ends 0]
  if {[get_property $path_end slack] < 0} {
    incr ::misses
  }
  return [format "%-10s %9.1f %6d  %s -> %s" $label [get_property $path_end slack] [path_levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set misses 0
set stages 0
set channel [open $report_dir/${stage}_bank_paths.rpt w]
puts $channel "STAGE $stage, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics, constraints $sdc_file"
puts $channel [format "%-10s %9s %6s  %s" stage "slack ps" levels path]
foreach bank {0 1 2 3} {
  set prefix "g_bank\[$bank\].u_bank"
  puts $channel "BANK $bank"
  puts $channel [worst XQ -to [get_pins -hierarchical $prefix.u_tag_ram*/*_in*]]
  puts $channel [worst TC -from [get_pins -hierarchical $prefix.u_tag_ram*/rd_out*]]
  puts $channel [worst DA -to [get_pins -hierarchical $prefix.u_data_ram*/*_in*]]
  puts $channel [worst DR -from [get_pins -hierarchical $prefix.u_data_ram*/rd_out*]]
}
puts $channel "PORTS"
puts $channel [worst west -from [get_ports {req*_valid req*_write req*_tag* req*_offset* req*_wdata*}]]
puts $channel [worst ready -to [get_ports req*_ready]]
puts $channel [worst east -to [get_ports rsp*]]
# A stage with negative slack, or with no path found, is a miss
puts $channel "BANK PATHS [expr {$misses ? "FAIL, $misses of $stages missed" : "PASS"}]"
close $channel
puts [exec cat $report_dir/${stage}_bank_paths.rpt]
exit [expr {$misses ? 1 : 0}]
