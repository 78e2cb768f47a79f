# GLOBAL ROUTE STAGE, FIRST SESSION OF A ROUND: ROUTE, REPAIR, LEGALISE
# Round 1 starts from the clock tree database, a later round from the
# database that the round before it saved. The session routes the whole
# design, repairs on that route's parasitics and legalises; mirroring and the
# round's own route follow in a fresh session (flow/groute_route.tcl), since
# optimize_mirroring at the end of a long session does not repeat between
# builds and in a fresh session it does (runs/final_11.rst).
source flow/groute_common.tcl
if {$round == 1} {
  file delete -force $flow_dir/groute_rounds.txt
  read_stage_db $flow_dir/cts.odb
  route_whole $flow_dir/groute_congestion.rpt
  report_stage groute_before_repair
  add_round_figures 0
} else {
  if {[llength [round_figures]] != $round} {
    error "round $round needs the figures of rounds 0 to [expr {$round - 1}] in groute_rounds.txt"
  }
  # The route that the previous round ended with, again: a database holds no
  # global route, and this one has that round's antenna diodes
  read_stage_db $flow_dir/groute_round[expr {$round - 1}].odb
  route_whole $flow_dir/groute_congestion_start$round.rpt
}

# REPAIR
# Repair that reroutes after every move took most of an hour and did not
# end. Each round therefore reads the global-route parasitics back as SPEF
# and repairs with the nets it touches on placement estimates. The whole
# design is then routed again in the round's second session: an incremental
# reroute put the repaired nets back on M2 and M3 and took the worst path
# from -72 ps to -418 ps.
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
write_db $flow_dir/groute_round${round}_placed.odb
