proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_bank\[\d+\]|u_bank\d*|g_bank\d*)} $name unit]} {
    return $unit
  }
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

proc path_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  return [expr {max($levels - 1, 0)}]
}

# Setup slack per clock, the worst paths, area and utilisation
proc report_stage {stage} {
  set file $::flow_dir/${stage}_timing.rpt
  sta::redirect_file_begin $file
  puts "STAGE $stage"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "CLOCK %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" \
      $name [expr {$worst eq "" ? 0 : $worst}] $total $failing [llength $ends]]
  }
  report_worst_slack -max
  report_tns
  report_worst_slack -min

  puts "\nWORST 20 PATHS"
  puts [format "%8s %6s %-12s %-12s %s -> %s" slack levels from_unit to_unit startpoint endpoint]
  set worst {}
  foreach path_end [find_timing_paths -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] $path_end]
  }
  foreach pair [lrange [lsort -real -index 0 $worst] 0 19] {
    set path_end [lindex $pair 1]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "%8.1f %6d %-12s %-12s %s -> %s" [get_property $path_end slack] [path_levels $path_end] \
      [unit_of $start] [unit_of $end] $start $end]
  }
  puts ""
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_design_area
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  puts [format "VT RVT %d, LVT %d, SLVT %d (%.1f%%) of %d cells" [dict get $flavours R] [dict get $flavours L] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max($total, 1)}] $total]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [exec grep -E "^CLOCK|^worst|^tns|^Design area|^VT" $file]
}
