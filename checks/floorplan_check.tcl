if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
} else {
  source flow/settings.tcl
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# FLOORPLAN UTILISATION AND OUTLINE
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilisation [expr {100.0 * $used / $core_area}]
check {abs($utilisation - 100.0 * $target_utilisation) <= 1.5} \
  [format "floorplan utilisation %.1f%% against %.1f%%" $utilisation [expr {100.0 * $target_utilisation}]]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $aspect_ratio) <= 0.01} \
  [format "outline %.2f x %.2f um, %.3f:1 against %.2f:1" [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]

# PLACED DESIGN
read_db $flow_dir/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros by master, sorted by name
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
foreach master [dict keys $macros] {
  dict set macros $master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $master]]
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# MACROS: legal, row south of the middle, bands, orientation
set count [dict create fakeram_256x128 8 fakeram_32x46 8 fakeram7_64x28 2 fakeram7_64x256 1]
dict for {master expected} $count {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  check {$found == $expected} "$found $master macros, $expected expected"
}
set all_macros [concat {*}[dict values $macros]]
set overlaps 0
set outside 0
foreach inst $all_macros {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < [microns [$core xMin]] || $y0 < [microns [$core yMin]] || $x1 > [microns [$core xMax]] || $y1 > [microns [$core yMax]]} {
    incr outside
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  foreach other $all_macros {
    if {$other eq $inst} continue
    lassign [box_um $other] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      incr overlaps
    }
  }
}
check {$outside == 0 && $overlaps == 0} "macros inside the core, $outside outside, [expr {$overlaps / 2}] overlapping"

set data [dict get $macros fakeram_256x128]
set tags [dict get $macros fakeram_32x46]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set row_bottom {}
set row_top {}
foreach inst $data {
  lassign [box_um $inst] x0 y0 x1 y1
  lappend row_bottom $y0
  lappend row_top $y1
}
set south [expr {[tcl::mathfunc::min {*}$row_bottom] - $core_y0}]
set north [expr {$core_y1 - [tcl::mathfunc::max {*}$row_top]}]
check {[tcl::mathfunc::max {*}$row_bottom] - [tcl::mathfunc::min {*}$row_bottom] < 0.01} "data macros in one row"
check {abs($south - $south_band) <= 2.0 && $south < $north} [format "south band %.1f um against %.1f um" $south $south_band]
check {$north >= $north_band_min} [format "north band %.1f um, at least %.1f um" $north $north_band_min]

# Pairs west to east by bank, the west macro mirrored, both pin edges facing the channel
proc bank_of {inst} {
  regexp {bank\D*(\d+)} [$inst getName] -> bank
  return $bank
}
set previous_x -1
foreach bank {0 1 2 3} {
  set pair [lmap inst $data {expr {[bank_of $inst] == $bank ? $inst : [continue]}}]
  set bank_tags [lmap inst $tags {expr {[bank_of $inst] == $bank ? $inst : [continue]}}]
  if {[llength $pair] != 2 || [llength $bank_tags] != 2} {
    fail "bank $bank has [llength $pair] data and [llength $bank_tags] tag macros"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} \
    "bank $bank data macros [$west getOrient] and [$east getOrient], MY and R0 expected"
  if {$bank > 0} {
    check {$wx0 > $previous_x} "bank $bank lies east of bank [expr {$bank - 1}]"
  }
  set previous_x $ex1
  foreach tag $bank_tags {
    lassign [box_um $tag] tx0 ty0 tx1 ty1
    check {$tx0 >= $wx1 && $tx1 <= $ex0 && $ty0 >= $wy0 && $ty1 <= $wy1} "bank $bank tag macro [$tag getName] in the bank channel"
  }
}
set buffer [lindex [dict get $macros fakeram7_64x256] 0]
lassign [box_um $buffer] bx0 by0 bx1 by1
check {$by0 >= [tcl::mathfunc::max {*}$row_top] && [$buffer getOrient] in {R0 MX}} \
  "write-back macro in the north band, [$buffer getOrient], pins facing west"
foreach inst [dict get $macros fakeram7_64x28] {
  lassign [box_um $inst] x0 y0 x1 y1
  check {$y0 >= [tcl::mathfunc::max {*}$row_top]} "translator macro [$inst getName] in the north band"
}

# KEEP-OUTS: no cell within the halo of a macro
set intruders 0
set halo_boxes [lmap inst $all_macros {
  lassign [box_um $inst] x0 y0 x1 y1
  list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um $inst] x0 y0 x1 y1
  foreach box $halo_boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "$intruders cells inside the $macro_halo um macro keep-out"

lassign [box_um $buffer] bx0 by0 bx1 by1
set keepout_x0 [expr {$bx0 - $macro_halo - $buffer_pin_keepout + 0.06}]
set keepout_x1 [expr {$bx0 - $macro_halo}]
set intruders 0
foreach inst [$block getInsts] {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < $keepout_x1 && $keepout_x0 < $x1 && $y0 < $by1 && $by0 < $y1} {
    incr intruders
  }
}
check {$intruders == 0} "$intruders cells in the $buffer_pin_keepout um keep-out at the write-back macro pins"

# PIN SIDES AND ORDER
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return none
}
set wrong 0
set positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    req*   { set side west }
    rsp*   { set side east }
    axi_*  { set side north }
    default { set side south }
  }
  if {[pin_side $bterm] ne $side} {
    incr wrong
    puts "  $name on [pin_side $bterm], $side expected"
  }
  set box [$bterm getBBox]
  dict set positions $name [list [microns [$box xCenter]] [microns [$box yCenter]]]
}
check {$wrong == 0} "$wrong ports on the wrong side"

proc span {pattern axis} {
  set values {}
  dict for {name xy} $::positions {
    if {[string match $pattern $name]} {
      lappend values [lindex $xy [expr {$axis eq "x" ? 0 : 1}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc in_order {patterns axis direction} {
  set previous {}
  foreach pattern $patterns {
    lassign [span $pattern $axis] low high
    if {$previous ne ""} {
      if {$direction eq "up" && $low <= $previous} { return 0 }
      if {$direction eq "down" && $high >= $previous} { return 0 }
    }
    set previous [expr {$direction eq "up" ? $high : $low}]
  }
  return 1
}
check {[in_order {req0_* req1_* req2_* req3_*} y down]} "west request ports 0 to 3 north to south"
check {[in_order {rsp0_* rsp1_* rsp2_* rsp3_*} y down]} "east response ports 0 to 3 north to south"
check {[in_order {axi_ar* axi_r[virdl]* axi_aw* axi_w* axi_b*} x up]} "north AXI channels AR, R, AW, W, B west to east"
check {[in_order {ahb_* {core_clk} {scan_*}} x up] && [in_order {ahb_* {fabric_rst_n} {test_mode}} x up]} \
  "south AHB west, clocks and resets in the middle, scan east"

# SCAN FLOPS AND CHAINS
set plain 0
set scan 0
set async 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master] || [string match DFFL* $master]} { incr plain }
  if {[string match SDF* $master]} { incr scan }
  if {[string match DFFASR* $master]} { incr async }
}
check {$plain == 0} "$plain plain flops without a scan twin, $scan scan flops, $async with asynchronous reset"

# A chain runs from scan_in[i] through SI pins, or the chain input of a
# reset flop's scan mux, to scan_out[i]. Buffers and lockup latches on the
# way are passed through; unstitched flops have their chain input tied to
# their own output.
proc next_element {net depth} {
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $inst
    }
    if {$pin eq "B1" && [string match scan_mux_* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [$load isInputSignal]} {
          return [$load getInst]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|DLL)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "Y"}]] getNet]
    if {$output eq "NULL"} continue
    set found [next_element $output [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL" && $net ne ""} {
    set inst [next_element $net 0]
    if {$inst eq ""} break
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
if {[tcl::mathop::+ 0 {*}$lengths] == 0} {
  puts "NOTE scan chains are not stitched yet, so chain count and balance are not judged"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {[llength $lengths] == 16 && $shortest > 0 && ($longest - $shortest) <= 0.1 * $longest} \
    "[llength $lengths] scan chains of $shortest to $longest flops"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "$unconnected supply pins unconnected"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  check {[llength $layers] > 0 && [lsearch -not -inline -all $layers {M[89]}] eq ""} \
    "supply pin [$bterm getName] on [lsort -unique $layers]"
}

# ROUTING LAYERS
check {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M7" && $min_clock_layer ne "" } \
  "signal routing $min_routing_layer to $max_routing_layer, M8 and M9 left to supplies"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires signal wire shapes on M8 or M9"

puts "CHECK [expr {$failures ? "FAIL" : "PASS"}] $failures failures"
if {$failures} {
  exit 1
}
