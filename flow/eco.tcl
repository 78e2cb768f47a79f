source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
source flow/eco_round.tcl
read_db $eco_in_db
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
source flow/eco_repeaters.tcl
read_guides $eco_in_guide
# A round's own fixes are procedures named eco_fix_<step>, called at each step
if {$eco_fixes ne ""} { source $eco_fixes }
proc eco_hook {step} {
  if {[info procs eco_fix_$step] ne ""} { eco_fix_$step }
}
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Placement estimates become the source for the nets that the repair
# touches, and the extracted parasitics of the routed database then replace
# them on every net that exists. With no source set, the repair timed the
# nets that it touched with no wire (EST-0027): on final 3 it read +5.0 ps
# where sign-off then read -34.4 ps, and it left long slew misses unrepaired.
# The estimate's wire per micron is the platform's, scaled by
# eco_wire_rc_scale to the measured length and layers of rerouted nets.
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
  error "no signal wire RC found in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_rc_scale}] -capacitance [expr {$wire_c * $eco_wire_rc_scale}]
puts [format "ECO signal wire estimate %.4g kohm/um, %.4g fF/um (%.2f times the platform's)" \
  [expr {$wire_r * $eco_wire_rc_scale}] [expr {$wire_c * $eco_wire_rc_scale}] $eco_wire_rc_scale]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco_in_spef
}
report_stage ${eco_tag}_before

# STATE BEFORE REPAIR
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR ON ROUTED PARASITICS
# The incremental route gives the nets that the repair touches new guides.
# The repair must not read global-route parasitics
# here: rebuffering on them stopped with RSZ-0074 on nets whose routes came
# from the detailed router. Setup repair removes no buffer: a removal merges
# two nets, and the incremental router then stops with GRT-0703 when it
# cannot join their routes at the buffer's pins.
global_route -start_incremental
set eco_slew_margin 10
set eco_cap_margin 10
set eco_repair_tns_percent 100
set eco_repair_iterations 4000
# New and resized cells' nets are timed on placement estimates, which miss
# the detours of the routed nets; the margins cover that and the route.
set eco_hold_margin $eco1_hold_margin
set eco_setup_margin $eco1_setup_margin
eco_hook before_repair
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
eco_slew_repeaters $flow_dir/${eco_tag}_slew_misses.rpt BUFx12f_ASAP7_75t_R 200 4
eco_hook after_repeaters
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -repair_tns $eco_repair_tns_percent \
  -max_iterations $eco_repair_iterations
# On final 1, hold repair that was allowed to break setup took the repaired
# -23 ps back to -180 ps, so here it keeps the setup margin.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -repair_tns $eco_repair_tns_percent \
  -max_iterations $eco_repair_iterations
eco_hook after_repair
report_stage ${eco_tag}_repaired

# LEGALISATION
# Cells that the repair left alone keep their place, so that their wires stay valid.
proc eco_legalise {} {
  global before block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # New and changed cells keep one site clear on either side. The router
  # chooses the access points of the cells in a row together, and a new cell
  # that abutted an untouched one could leave that one's pin with none
  # (DRT-1231 on pins that the repair did not touch).
  set placed_anew [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    sta::find_instance [$inst getName]
  }]
  if {[llength $placed_anew] > 0} {
    set_placement_padding -instances $placed_anew -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "ECO [llength $placed_anew] new or changed cells legalised with one site clear on either side"
  check_placement -verbose
}
eco_legalise

# EXTRACTED PARASITICS AGAIN
# A net that the repair touches is timed on its estimate from then on, even
# when its pins stay the same (a resized or swapped driver or load). On
# final 12's round 1 a net of four pins whose driver the repair touched was
# planned with 28 fF of wire and had 40 fF both before and after the route,
# and a path through two such nets lost 53 ps (the run record "ECO round
# estimates against extraction"). So after each repair the nets whose pins
# are unchanged take their extracted parasitics back, only the nets that
# the repair made or reconnected keep estimates, and the repair runs again,
# eco_restore_passes times.
proc eco_restore_extraction {pass} {
  global pins_before block eco_in_spef flow_dir eco_tag
  set same [dict create]
  set reconnected {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      dict set same [string map {\\ ""} $name] 1
    } else {
      lappend reconnected $name
    }
  }
  # A copy of the round's extraction with the nets whose pins are unchanged
  set kept_spef $flow_dir/${eco_tag}_kept.spef
  set in [open $eco_in_spef]
  set out [open $kept_spef w]
  set ids [dict create]
  set section header
  set keep 1
  set kept 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section nets
      set key [lindex [split $line " "] 1]
      set keep [expr {[dict exists $ids $key] || [dict exists $same [string map {\\ ""} $key]]}]
      if {$keep} { incr kept }
    } elseif {$section ne "nets" && [regexp {^\*[A-Z_]+} $line]} {
      set section [expr {[string match {\*NAME_MAP*} $line] ? "map" : "header"}]
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
      if {[dict exists $same [string map {\\ ""} $name]]} { dict set ids $key 1 }
    }
    if {$section ne "nets" || $keep} { puts $out $line }
  }
  close $in
  close $out
  foreach corner {slow fast} {
    read_spef -corner $corner $kept_spef
  }
  foreach name $reconnected {
    est::estimate_parasitic_net [get_nets $name]
  }
  file delete $kept_spef
  puts "ECO pass $pass: $kept nets on their extracted parasitics, [llength $reconnected] new or reconnected nets on estimates"
}
# The given-back parasitics show the slew of every kept net whose driver or
# loads the repair resized, so each pass repairs slew and capacitance first.
# On final 13 a net that round 2 had split kept 334 ps of slew to sign-off,
# against 320 ps, because its estimate had read it under the limit.
for {set pass 1} {$pass <= $eco_restore_passes} {incr pass} {
  eco_restore_extraction $pass
  report_stage ${eco_tag}_restored$pass
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -repair_tns $eco_repair_tns_percent \
    -max_iterations $eco_repair_iterations
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -repair_tns $eco_repair_tns_percent \
    -max_iterations $eco_repair_iterations
  eco_legalise
}
eco_restore_extraction final

# CHANGED NETS
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
# GLOBAL ROUTE
# The global route stage's options, which the incremental route also reads
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/${eco_tag}_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware
global_connect

# NEIGHBOURS
# A cell that abuts a moved or new cell can lose the access points of its
# pins to the new neighbour's shapes while its old wires stay in place; the
# router then stops with DRT-1231 on a net that the repair did not touch.
# The nets on the pins of those neighbours are routed again as well. Clock
# nets keep their wires unless the repair changed them.
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bin_width [expr {5 * [$block getDbUnitsPerMicron]}]
set gap [expr {[$block getDbUnitsPerMicron] / 2}]
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [inst_box $inst] x0 y0 x1 y1
  for {set b [expr {$x0 / $bin_width}]} {$b <= $x1 / $bin_width} {incr b} {
    dict lappend bins "$y0,$b" $inst
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  lappend moved $inst
}
set neighbour_nets 0
foreach inst $moved {
  lassign [inst_box $inst] x0 y0 x1 y1
  set first [expr {($x0 - $gap) / $bin_width}]
  set last [expr {($x1 + $gap) / $bin_width}]
  for {set b $first} {$b <= $last} {incr b} {
    if {![dict exists $bins "$y0,$b"]} continue
    foreach other [dict get $bins "$y0,$b"] {
      lassign [inst_box $other] ox0 oy0 ox1 oy1
      if {$ox1 < $x0 - $gap || $ox0 > $x1 + $gap} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {![dict exists $changed [$net getName]]} {
          dict set changed [$net getName] $net
          incr neighbour_nets
        }
      }
    }
  }
}

# WIRES
# Only the changed nets and their neighbours lose their wires; the router
# keeps every other wire and routes these from the new guides.
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO [llength $moved] cells moved or added, [dict size $changed] nets to route\
  ($neighbour_nets on neighbours' pins), $destroyed routed wires removed"
set changed_file [open $flow_dir/${eco_tag}_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] "\n"]
close $changed_file
write_guides $flow_dir/${eco_tag}.guide
write_db $flow_dir/${eco_tag}_placed.odb
report_stage ${eco_tag}_placed
