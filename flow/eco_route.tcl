# ECO detailed route: routes the nets whose wires the ECO stage removed.
# ECO_TRY counts the tries. A try that the router stops with DRT-1231 (a pin
# without an access point) names the pin; the make rule keeps those names in
# eco_retry.txt, and the next try also removes the wires of every net on
# that cell and on the cells beside it. The third try removes every signal
# wire and routes the whole design from the guides. A first try that ends
# with violations is kept as ${eco_tag}_try1.odb and followed by a second
# that starts from it (ECO_AFTER=1) and reroutes the nets around each
# violation; a second try that ends with violations is followed by the third.
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
source flow/eco_round.tcl
# A try after a try that ended with violations starts from that try's routed
# database; every other try from the legalised one
set after [expr {[info exists ::env(ECO_AFTER)] ? $::env(ECO_AFTER) : ""}]
if {$after ne ""} {
  read_db $flow_dir/${eco_tag}_try$after.odb
} else {
  read_db $flow_dir/${eco_tag}_placed.odb
}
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

# Wires of every net on the cells that reach into a box grown by reach
proc destroy_around {block x0 y0 x1 y1 reach} {
  set count 0
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      incr count [destroy_wire [$iterm getNet]]
    }
  }
  return $count
}

set destroyed 0
if {$try >= 3} {
  foreach net [$block getNets] {
    incr destroyed [destroy_wire $net]
  }
  puts "ECO ROUTE try $try: every signal wire removed ($destroyed)"
} elseif {$after ne ""} {
  # VIOLATIONS OF THE TRY BEFORE
  # Each violation of that try's report loses the wires of the nets that it
  # names and of every net on the cells within 2 um of it, and the router
  # routes them again around the kept rest.
  set units [$block getDbUnitsPerMicron]
  set file [open $flow_dir/${eco_tag}_drc_try$after.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set markers 0
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      # Split on blanks, not as a list, so that escaped names keep their
      # backslashes as the database has them
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source - name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            puts "ECO ROUTE net $name of the violation report is not in the database"
            exit 1
          }
          incr destroyed [destroy_wire $net]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      incr markers
      incr destroyed [destroy_around $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {2 * $units}]]
    } elseif {[string trim $line] ne "" && ![regexp {^violation type:} $line]} {
      puts "ECO ROUTE unread line in ${eco_tag}_drc_try$after.rpt: $line"
      exit 1
    }
  }
  if {$markers == 0} {
    puts "ECO ROUTE no violation read from ${eco_tag}_drc_try$after.rpt"
    exit 1
  }
  puts "ECO ROUTE try $try: $markers violations of try $after read, $destroyed wires removed"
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
  file copy -force $flow_dir/${eco_tag}_drc.rpt $flow_dir/${eco_tag}_drc_try$try.rpt
  write_db $flow_dir/${eco_tag}_try$try.odb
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
