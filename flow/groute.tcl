source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl

# GLOBAL ROUTE
# The worst tenth of the nets by slack go first and are kept on the layers
# of low resistance. Without that the die-crossing nets ran up to five times
# their bounding box, mostly on M2 and M3, and the stage began at -800 ps.
set gr_options {-critical_nets_percentage 10 -resistance_aware}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations $gr_congestion_iterations -congestion_report_file $flow_dir/groute_congestion.rpt \
  -allow_congestion -verbose {*}$gr_options
estimate_parasitics -global_routing
report_stage groute_before_repair

# REPAIR ROUNDS
# Repair that reroutes after every move took most of an hour and did not
# end. Each round therefore reads the global-route parasitics back as SPEF
# and repairs with the nets it touches on placement estimates. The whole
# design is then routed again with the options above: an incremental
# reroute put the repaired nets back on M2 and M3 and took the worst path
# from -72 ps to -418 ps.
proc repair_round {round} {
  global flow_dir setup_margin hold_margin gr_repair_tns_percent gr_repair_iterations
  global gr_congestion_iterations gr_options
  estimate_parasitics -global_routing -spef_file $flow_dir/groute_round$round.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/groute_round${round}_$corner.spef
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $gr_repair_tns_percent \
    -max_iterations $gr_repair_iterations
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $gr_repair_tns_percent \
    -max_iterations $gr_repair_iterations
  detailed_placement
  optimize_mirroring
  global_route -congestion_iterations $gr_congestion_iterations \
    -congestion_report_file $flow_dir/groute_congestion_round$round.rpt -allow_congestion -verbose {*}$gr_options
  estimate_parasitics -global_routing
  report_stage groute_round$round
}

# ANTENNAS AND ROUND DATABASES
# Every round ends with its antenna repair and is saved, so that the stage
# can keep its best round rather than its last: on final 10 the second round
# ended at -32.0 ps against the first round's -23.8 ps.
proc save_round {round} {
  global flow_dir
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  write_guides $flow_dir/route_round$round.guide
  write_db $flow_dir/groute_round$round.odb
}

# A round is one repair and one whole global route, about 45 minutes. The
# rounds stop on their own figures alone, never on elapsed time, so that two
# builds at the same thread count run the same rounds.
set gr_repair_rounds 3
set gr_repair_tns_percent 100
set gr_repair_iterations 4000
set previous_tns [total_negative_slack -max]
set best_round 0
for {set round 1} {$round <= $gr_repair_rounds} {incr round} {
  repair_round $round
  save_round $round
  set last_round $round
  set tns [total_negative_slack -max]
  set wns [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "GROUTE round %d: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round $wns $tns $hold]
  # The best round has the best setup WNS, then the best TNS
  if {$best_round == 0 || $wns > $best_wns || ($wns == $best_wns && $tns > $best_tns)} {
    set best_round $round
    set best_wns $wns
    set best_tns $tns
    set best_hold $hold
  }
  if {$wns >= 0 && $hold >= 0} break
  if {$tns < 0.7 * $previous_tns} {
    puts "GROUTE total negative slack fell by less than 30% in round $round, no further round"
    break
  }
  set previous_tns $tns
}
puts [format "GROUTE keeps round %d of %d: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $best_round $last_round $best_wns $best_tns $best_hold]
file copy -force $flow_dir/route_round$best_round.guide $flow_dir/route.guide
file copy -force $flow_dir/groute_round$best_round.odb $flow_dir/groute.odb
if {$best_round != $last_round} {
  puts "GROUTE the reports below are of round $last_round, not of the kept round"
}

# REPORTS
estimate_parasitics -global_routing
report_stage groute
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
