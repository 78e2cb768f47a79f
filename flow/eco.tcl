source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/droute.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
read_guides $flow_dir/route.guide
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# With placement estimates set as the source for the nets that the repair
# touches, setup repair stopped with GRT-0703 under the incremental route,
# so those nets are timed without wire (EST-0027).
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco_routed.spef
}
report_stage eco_before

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
# from the detailed router.
global_route -start_incremental
set eco_slew_margin 10
set eco_cap_margin 10
set eco_repair_tns_percent 100
set eco_repair_iterations 4000
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $eco_repair_tns_percent \
  -max_iterations $eco_repair_iterations
# On final 1, hold repair that was allowed to break setup took the repaired
# -23 ps back to -180 ps, so here it keeps the setup margin.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $eco_repair_tns_percent \
  -max_iterations $eco_repair_iterations
report_stage eco_repaired

# LEGALISATION
# Cells that the repair left alone keep their place, so that their wires stay valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/eco_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware
global_connect

# WIRES
# With only the changed nets' wires removed, the detailed router stopped with
# DRT-1231 (a scan enable pin without an access point) on a net that the
# repair had not touched. Every signal wire is removed instead, and the
# router works from the guides of the global route stage and the new ones.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO [dict size $changed] nets changed, $destroyed routed wires removed"

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
write_db $flow_dir/eco.odb

# REPORTS
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco_after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_after.spef
  }
  report_stage eco
} message]} {
  puts "ECO report failed: $message"
}
