# ECO detailed route: routes the nets whose wires the ECO stage removed.
# ECO_TRY counts the tries. A try that the router stops with DRT-1231 (a pin
# without an access point) names the pin; the make rule keeps those names in
# eco_retry.txt, and the next try also removes the wires of every net on
# that cell and on the cells beside it. The third try removes every signal
# wire and routes the whole design from the guides; a try that ends with
# violations is followed by the third at once.
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
source flow/eco_round.tcl
read_db $flow_dir/${eco_tag}_placed.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
read_guides $flow_dir/${eco_tag}.guide
set block [ord::get_db_block]
set try [expr {[info exists ::env(ECO_TRY)] ? $::env(ECO_TRY) : 1}]

proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

set destroyed 0
if {$try >= 3} {
  foreach net [$block getNets] {
    incr destroyed [destroy_wire $net]
  }
  puts "ECO ROUTE try $try: every signal wire removed ($destroyed)"
} elseif {[file exists $flow_dir/${eco_tag}_retry.txt]} {
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set file [open $flow_dir/${eco_tag}_retry.txt]
  set pins [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      puts "ECO ROUTE pin $pin names no cell"
      exit 1
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        incr destroyed [destroy_wire [$iterm getNet]]
      }
    }
  }
  puts "ECO ROUTE try $try: [llength $pins] pins without access named, $destroyed more wires removed"
}

if {$try < 3} {
  source flow/eco_access.tcl
}

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/${eco_tag}_drc.rpt -verbose 1
# A route of the changed nets that ends with violations is not kept: the make
# rule then goes on to try 3, which routes every wire. What try 3 leaves is
# kept and the sign-off run's DRC judges it.
set drvs [detailed_route_num_drvs]
puts "ECO ROUTE try $try ended with $drvs violations"
if {$drvs > 0 && $try < 3} {
  puts "ECO ROUTE try $try left $drvs violations"
  exit 1
}
write_db $flow_dir/${eco_tag}.odb

# REPORTS
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/${eco_tag}_after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${eco_tag}_after.spef
  }
  report_stage $eco_tag
} message]} {
  puts "ECO report failed: $message"
}
