source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
# The frozen build's database and routes are read from its folder, and the
# patch writes into its own.
set base_dir $flow_dir
set flow_dir $::env(ECO_DIR)
read_db $base_dir/swap.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
read_guides $base_dir/eco2.guide
source $flow_dir/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The swap stage changed no wire, so the extraction of ECO round 2's route
# holds for every net that the patch leaves alone.
source $platform/setRC.tcl
set channel [open $platform/setRC.tcl]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $channel] -> wire_r wire_c
close $channel
set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_rc_scale}] -capacitance [expr {$wire_c * $eco_wire_rc_scale}]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/eco2_after.spef
}
report_stage eco3_before

# STATE BEFORE THE PATCH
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
global_route -start_incremental

# LOOKUPS
# The database keeps the brackets of register names escaped.
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "ECO: no cell $name in the database"
}
proc find_iterm {reference} {
  set split [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "ECO: no pin $reference in the database" }
  return $iterm
}
proc is_buffer {inst} {
  return [string match {BUFx*} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf is taken from the copy of its net, behind buffers only, whose
# driver lies nearest the cells that read it.
proc nearest_copy {net x y} {
  set best $net
  set best_distance ""
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set driver [driver_of $current]
    if {$driver ne "NULL"} {
      lassign [inst_xy [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $best
}

# ANCHOR
# The copied cones read the slave's own registers: they are placed among them.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach leaf $eco_leaves {
  lassign $leaf net kind reference
  if {$kind ne "pin"} continue
  lassign [inst_xy [[find_iterm $reference] getInst]] x y
  incr anchor_x $x
  incr anchor_y $y
  incr anchors
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

# LEAVES
set leaf_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind reference
  switch -- $kind {
    pin { set db_net [[find_iterm $reference] getNet] }
    net -
    port {
      set db_net [$block findNet $reference]
      if {$db_net eq "NULL"} { error "ECO: no net $reference in the database" }
    }
  }
  dict set leaf_net $net $db_net
}

# CELLS
# Each copied cell and each net between copied cells is new. Their names
# count up from the patch's own prefix.
set new_insts {}
set new_net [dict create]
set count 0
proc patch_net {net} {
  global leaf_net new_net block count
  if {[dict exists $leaf_net $net]} { return [dict get $leaf_net $net] }
  if {![dict exists $new_net $net]} {
    dict set new_net $net [odb::dbNet_create $block eco3_net_[incr count]]
  }
  return [dict get $new_net $net]
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master eco3_cell_[incr count]]
  lappend new_insts $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
}

# TARGETS
# A port is reached through its output buffer, which stays; a register pin
# is moved to the new net. The nets that lose a load are swept below.
set loose_nets {}
foreach target $eco_targets {
  lassign $target kind reference net
  if {$kind eq "port"} {
    set iterm [driver_of [$block findNet $reference]]
    while {$iterm ne "NULL" && [is_buffer [$iterm getInst]]} {
      set load [[$iterm getInst] findITerm A]
      set iterm [driver_of [$load getNet]]
    }
    set iterm $load
  } else {
    set iterm [find_iterm $reference]
  }
  set old [$iterm getNet]
  if {[dict exists $leaf_net $net]} {
    lassign [inst_xy [$iterm getInst]] x y
    set target_net [nearest_copy [dict get $leaf_net $net] $x $y]
  } else {
    set target_net [patch_net $net]
  }
  $iterm disconnect
  $iterm connect $target_net
  lappend loose_nets [$old getName]
  puts "ECO target $reference: from [$old getName] to [$target_net getName]"
}

# Leaves of the copied cones, from the copy nearest the slave's registers
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco3_net_* [$net getName]]} continue
    set copy [nearest_copy $net $anchor_x $anchor_y]
    if {$copy ne $net} {
      $iterm disconnect
      $iterm connect $copy
    }
  }
}

# DEAD LOGIC
# A cell none of whose outputs is read any more goes, and its inputs are
# looked at in turn, by name, since a net may be reached twice. Registers,
# ports and macros stay.
set removed {}
while {[llength $loose_nets] > 0} {
  set loose_nets [lassign $loose_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set read 1 }
  }
  if {$read} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [lsearch -exact $new_insts $inst] >= 0} continue
  set outputs_read 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { set outputs_read 1 }
    }
  }
  if {$outputs_read} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend loose_nets {*}$inputs
}
set channel [open $flow_dir/eco3_removed.txt w]
puts $channel [join $removed "\n"]
close $channel
puts "ECO [llength $new_insts] cells added, [llength $removed] cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects, twice over
# so that cells between new cells move in as well, and is then legalised.
foreach inst $new_insts {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set points 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [inst_xy [$other getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr points
      }
    }
    if {$points > 0} {
      $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
    }
  }
}
global_connect

# Nets whose pins changed are timed on estimates, the others on the
# extraction again. The repair refuses to start while nets that the patch
# edited are still marked for estimation (EST-0104), so every net is
# estimated once before the extraction is read back.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/eco2_after.spef
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    est::estimate_parasitic_net [get_nets [string map {\\ ""} $name]]
  }
}
report_stage eco3_patched
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $flow_dir/eco3_patched_hold.rpt

# REPAIR
# Only misses are repaired: the patch must leave the signed-off paths alone.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0 -setup_margin 0
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
report_stage eco3_repaired
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $flow_dir/eco3_repaired_hold.rpt

# LEGALISATION
# Cells that the patch left alone keep their place, so that their wires stay
# valid; new cells keep one site clear on either side.
set held {}
set placed_anew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend placed_anew [sta::find_instance $name]
  }
}
set_placement_padding -instances $placed_anew -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO [llength $placed_anew] new or changed cells legalised"

# CHANGED NETS
set changed [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/eco3_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware
global_connect

# NEIGHBOURS
# The nets on the pins of cells that abut a new or moved cell are routed
# again too, since their access points may be lost to the new shapes.
set gap [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbour_nets 0
foreach inst $moved {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin] || [$obox xMax] < [$box xMin] - $gap || [$obox xMin] > [$box xMax] + $gap} continue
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

# WIRES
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
set channel [open $flow_dir/eco3_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
write_guides $flow_dir/eco3.guide
write_db $flow_dir/eco3_placed.odb
report_stage eco3_placed
