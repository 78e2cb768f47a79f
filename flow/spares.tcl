# Spare cells for metal-only fixes, placed after global placement. Gates
# have their inputs tied low and their outputs open, and are dont_touch, so
# that no repair or buffer removal sizes, swaps or removes them. Spare flops
# are left free for the tree builder, which stops on a dont_touch flop
# (ODB-0370); their clock pins hang on core_clk, so the tree balances them
# like any other register and a fix that uses one needs no clock change.
# Spare clock gates take their clock from core_clk in the same way; their
# outputs are open, and a fix hangs its registers on them directly, as the
# tree does with every clone of a design gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ISLAND CONTENTS
# Two sizes of inverter and buffer for repeaters and polarity, the common
# two-input gates, XOR2 for parity and compare fixes, AO22 with an inverter
# as the 2:1 select (the kit has no mux cell; the scan muxes use the same
# pair), and flops with asynchronous set and reset, the design's own kind.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  DFFASRHQNx1_ASAP7_75t_R 2
}
set spare_gate ICGx5_ASAP7_75t_R
set spare_pitch 30.0
# A site between four grid sites gets an island of its own where the cell
# area within half a pitch is above this share of the window
set spare_dense_share 0.30

# STANDARD-CELL DENSITY
set bin [expr {int(5.0 * $units)}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key "[expr {([$box xMin] - $core_x0) / $bin}],[expr {([$box yMin] - $core_y0) / $bin}]"
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
proc window_share {x y half} {
  global bin core_x0 core_y0 cell_area
  set area 0
  for {set bx [expr {($x - $half - $core_x0) / $bin}]} {$bx <= ($x + $half - $core_x0) / $bin} {incr bx} {
    for {set by [expr {($y - $half - $core_y0) / $bin}]} {$by <= ($y + $half - $core_y0) / $bin} {incr by} {
      if {[dict exists $cell_area "$bx,$by"]} {
        incr area [dict get $cell_area "$bx,$by"]
      }
    }
  }
  return [expr {double($area) / ((2.0 * $half) * (2.0 * $half))}]
}

# SITES
# A site must lie on a row and away from every macro and its halo.
set keepout [expr {int(($macro_halo + 2.0) * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc site_usable {x y} {
  global macro_boxes row_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set pitch [expr {int($spare_pitch * $units)}]
set half [expr {$pitch / 2}]
set sites {}
for {set x [expr {$core_x0 + $half}]} {$x < $core_x1} {incr x $pitch} {
  for {set y [expr {$core_y0 + $half}]} {$y < $core_y1} {incr y $pitch} {
    if {[site_usable $x $y] && [window_share $x $y $half] > 0.05} {
      lappend sites [list $x $y]
    }
    set mx [expr {$x + $half}]
    set my [expr {$y + $half}]
    if {$mx < $core_x1 && $my < $core_y1 && [site_usable $mx $my] &&
        [window_share $mx $my $half] > $spare_dense_share} {
      lappend sites [list $mx $my]
    }
  }
}

# CLOCK GATE SITES
# One spare gate in each bank, at the island nearest the middle of the
# bank's channel between its two data macros.
set channels {}
foreach bank {0 1 2 3} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "g_bank\\\[$bank\\\].*u_data*" $name] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    error "no data macros found for bank $bank"
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach site $sites {
    lassign $site x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict set channels $best $bank
}

# ISLANDS
set clock_net [[$block findBTerm core_clk] getNet]
proc spare_inst {master_name name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
# Cells and nets become dont_touch once every connection is made, since
# odb refuses to connect a dont_touch cell (ODB-0369).
set held_insts {}
set held_nets {}
proc tie_net {master_name pin name x y} {
  global block held_insts held_nets
  set tie [spare_inst $master_name ${name}_cell $x $y]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm $pin] connect $net
  lappend held_insts $tie
  lappend held_nets $net
  return $net
}
set spare_count 0
set island 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$island
  set tie_gates [tie_net {*}$tie_low ${prefix}_tie_lo_0 $x $y]
  set tie_other [tie_net {*}$tie_low ${prefix}_tie_lo_1 $x $y]
  set tie_set [tie_net {*}$tie_high ${prefix}_tie_hi $x $y]
  incr spare_count 3
  set index 0
  foreach {master_name count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [spare_inst $master_name ${prefix}_$index $x $y]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SETN - RESETN { $iterm connect $tie_set }
          default { $iterm connect [expr {$index % 2 ? $tie_other : $tie_gates}] }
        }
      }
      if {![string match DFF* $master_name]} {
        lappend held_insts $inst
      }
      incr index
      incr spare_count
    }
  }
  if {[dict exists $channels $island]} {
    set gate [spare_inst $spare_gate ${prefix}_gate $x $y]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $tie_gates
    [$gate findITerm SE] connect $tie_other
    lappend held_insts $gate
    incr spare_count
    puts "SPARES island $island holds bank [dict get $channels $island]'s spare clock gate"
  }
  puts [format "SPARES island %d at %.1f %.1f um" $island [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr island
}

# REVISION BITS
# Each bit of the revision register is driven by its own tie cell. A tie of
# the other polarity is placed beside it, so that one metal change moves the
# bit's net from one to the other.
set revision_bits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_control.g_revision*u_tie" $name]} continue
  set master_name [[$inst getMaster] getName]
  set other [expr {$master_name eq [lindex $tie_high 0] ? [lindex $tie_low 0] : [lindex $tie_high 0]}]
  lassign [$inst getLocation] x y
  set twin [spare_inst $other ${name}_twin $x $y]
  lappend held_insts $twin $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend held_nets [$iterm getNet]
    }
  }
  incr revision_bits
  incr spare_count
}
if {$revision_bits != 32} {
  error "found $revision_bits revision bit tie cells, not 32"
}
# Supply pins are joined here, since global_connect passes over dont_touch
# cells and left every held spare without supplies
global_connect
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "SPARES [llength $sites] islands, $spare_count spare cells, $revision_bits revision bits with a twin tie cell"
