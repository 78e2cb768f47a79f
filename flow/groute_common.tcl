# GLOBAL ROUTE STAGE: WHAT ITS SESSIONS SHARE
# The stage runs two OpenROAD sessions a round (see the Makefile): the first
# (flow/groute.tcl) routes, repairs and legalises, the second
# (flow/groute_route.tcl) mirrors, routes again and saves the round. Both read
# the database that the one before them wrote.
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
set round $::env(GROUTE_ROUND)
if {![string is integer -strict $round] || $round < 1} {
  error "GROUTE_ROUND is not a round number: $round"
}

# A round is one repair and one whole global route. The rounds stop on their
# own figures alone, never on elapsed time, so that two builds at the same
# thread count run the same rounds.
set gr_repair_rounds 3
set gr_repair_tns_percent 100
set gr_repair_iterations 4000

# The worst tenth of the nets by slack go first and are kept on the layers
# of low resistance. Without that the die-crossing nets ran up to five times
# their bounding box, mostly on M2 and M3, and the stage began at -800 ps.
set gr_options {-critical_nets_percentage 10 -resistance_aware}

# The timing setup files run at the top level, since they read and set the
# flow's global settings
proc read_stage_db {file} {
  read_db $file
  set ::clock_tree_built 1
  uplevel #0 source flow/timing_setup.tcl
  uplevel #0 source flow/crossing_hold.tcl
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::routing_adjustment
}

proc route_whole {report} {
  global gr_congestion_iterations gr_options
  global_route -congestion_iterations $gr_congestion_iterations -congestion_report_file $report \
    -allow_congestion -verbose {*}$gr_options
  estimate_parasitics -global_routing
}

# Figures of the rounds so far: one line a round, round 0 being the route
# before any repair
proc round_figures {} {
  set figures {}
  set file $::flow_dir/groute_rounds.txt
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]]} {
        error "unreadable line in $file: $line"
      }
      lappend figures $line
    }
    close $channel
  }
  return $figures
}

proc add_round_figures {round} {
  set line [list $round [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  set channel [open $::flow_dir/groute_rounds.txt a]
  puts $channel $line
  close $channel
  return $line
}
