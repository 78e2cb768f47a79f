source flow/settings.tcl
source flow/report.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $flow_dir/$stage.odb
source flow/libraries.tcl
read_sdc constraints/isopod_hmb_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst setup slack of each hit pipeline stage in each bank
proc worst {label args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return [format "%-10s %9s" $label -]
  }
  set path_end [lindex $ends 0]
  return [format "%-10s %9.1f %6d  %s -> %s" $label [get_property $path_end slack] [path_levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set channel [open $flow_dir/${stage}_bank_paths.rpt w]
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
close $channel
puts [exec cat $flow_dir/${stage}_bank_paths.rpt]
