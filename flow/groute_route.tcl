# GLOBAL ROUTE STAGE, SECOND SESSION OF A ROUND: MIRROR, ROUTE, SAVE
# Reads the round's legalised database in a fresh session, mirrors, routes
# the whole design, repairs antennas and saves the round. It then decides
# whether another round follows; when none does, it keeps the best round as
# the stage's database (groute.odb and route.guide).
source flow/groute_common.tcl
read_stage_db $flow_dir/groute_round${round}_placed.odb
optimize_mirroring
route_whole $flow_dir/groute_congestion_round$round.rpt
report_stage groute_round$round

# ANTENNAS AND ROUND DATABASES
# Every round ends with its antenna repair and is saved, so that the stage
# can keep its best round rather than its last: on final 10 the second round
# ended at -32.0 ps against the first round's -23.8 ps.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_guides $flow_dir/route_round$round.guide
write_db $flow_dir/groute_round$round.odb

set figures [round_figures]
if {[llength $figures] != $round} {
  error "round $round needs the figures of rounds 0 to [expr {$round - 1}] in groute_rounds.txt"
}
lassign [add_round_figures $round] - wns tns hold
puts [format "GROUTE round %d: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round $wns $tns $hold]
set previous_tns [lindex $figures end 2]
set next 1
if {$wns >= 0 && $hold >= 0} {
  set next 0
} elseif {$tns < 0.7 * $previous_tns} {
  puts "GROUTE total negative slack fell by less than 30% in round $round, no further round"
  set next 0
} elseif {$round >= $gr_repair_rounds} {
  set next 0
}

# REPORTS OF THIS ROUND
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}

if {$next} {
  puts "GROUTE next round"
  exit 0
}

# KEEP THE BEST ROUND
# The best round has the best setup WNS, then the best TNS
set best ""
foreach line [lrange [round_figures] 1 end] {
  lassign $line r w t h
  if {$best eq "" || $w > [lindex $best 1] || ($w == [lindex $best 1] && $t > [lindex $best 2])} {
    set best $line
  }
}
lassign $best best_round best_wns best_tns best_hold
puts [format "GROUTE keeps round %d of %d: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $best_round $round $best_wns $best_tns $best_hold]
file copy -force $flow_dir/route_round$best_round.guide $flow_dir/route.guide
file copy -force $flow_dir/groute_round${best_round}_timing.rpt $flow_dir/groute_timing.rpt
file copy -force $flow_dir/groute_round$best_round.odb $flow_dir/groute.odb
