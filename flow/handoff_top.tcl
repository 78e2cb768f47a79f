source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set block_lef [expr {[info exists ::env(HANDOFF_TOP_LEF)] ? $::env(HANDOFF_TOP_LEF) : "$handoff_dir/isopod_hmb.lef"}]
# One corner a session, as the views were written: SS unless
# HANDOFF_TOP_CORNER names TT or FF.
set corner [expr {[info exists ::env(HANDOFF_TOP_CORNER)] ? $::env(HANDOFF_TOP_CORNER) : "SS"}]
set block_lib [expr {[info exists ::env(HANDOFF_TOP_LIB)] ? $::env(HANDOFF_TOP_LIB) : "$handoff_dir/isopod_hmb_$corner.lib"}]
set work_dir [expr {[info exists ::env(HANDOFF_TOP_DIR)] ? $::env(HANDOFF_TOP_DIR) : "$handoff_dir/top_$corner"}]
file mkdir $work_dir
set failures {}

proc fail {kind message} {
  lappend ::failures "$kind: $message"
  puts "TOP $kind: $message"
}

proc verdict {} {
  if {[llength $::failures]} {
    puts "TOP FAIL $::block_lef and $::block_lib ([llength $::failures] findings)"
    exit 1
  }
  puts "TOP PASS $::block_lef and $::block_lib"
}

# VIEWS
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $block_lef
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
  read_liberty $block_lib
} message]} {
  fail views "could not load: $message"
  verdict
}
set master [[ord::get_db] findMaster isopod_hmb]
set model [get_lib_cells -quiet */isopod_hmb]
if {$master eq "NULL" || $model eq ""} {
  fail views "no isopod_hmb in the LEF or the Liberty view"
  verdict
}

# PORTS OF THE TIMING VIEW
# The top is built from the Liberty ports, and the LEF must have a pin for
# each of them and no other.
set buses [dict create]
set model_bits {}
foreach port [get_lib_pins -of_objects $model] {
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      regexp {\[(\d+)\]$} [get_name $member] -> index
      lappend indices $index
      lappend model_bits [get_name $member]
    }
    $members finish
    dict set buses $name [list $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
  } else {
    dict set buses $name [list $direction]
    lappend model_bits $name
  }
}
set lef_bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_bits [$mterm getName]
  }
}
foreach name [lsort $model_bits] {
  if {[$master findMTerm $name] eq "NULL"} {
    fail pins "$name of the Liberty view has no pin in the LEF"
  }
}
foreach name [lsort $lef_bits] {
  if {$name ni $model_bits} {
    fail pins "$name of the LEF is not in the Liberty view"
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail pins "no $supply pin in the LEF"
  }
}

# TOP NETLIST
# Every block port goes straight to a top port of its own name.
set declarations {}
set connections {}
dict for {name port} $buses {
  lassign $port direction msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set netlist $work_dir/isopod_hmb_top.v
set channel [open $netlist w]
puts $channel "module isopod_hmb_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  isopod_hmb u_hmb (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
if {[catch {
  read_verilog $netlist
  link_design isopod_hmb_top
} message]} {
  fail views "the top does not link: $message"
  verdict
}

# FLOORPLAN AND PLACEMENT
# An origin on a multiple of 8.64 um in x and y puts the block on the top's
# rows, sites and M1 to M9 tracks, so its pins stay on the tracks.
set grid 8.64
set margin [expr {5 * $grid}]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set block_width [expr {[$master getWidth] / $units}]
set block_height [expr {[$master getHeight] / $units}]
set die_width [expr {ceil(($block_width + 2 * $margin) / $grid) * $grid}]
set die_height [expr {ceil(($block_height + 2 * $margin) / $grid) * $grid}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
# The top's own ports stay unplaced, since the top has no layout here
suppress_message DPL 387
place_inst -name u_hmb -origin [list $margin $margin] -orientation R0 -status FIRM
set instance [$block findInst u_hmb]

if {[catch {check_placement -verbose} message]} {
  fail placement "check_placement: $message"
}
set outline [$instance getBBox]
set core [$block getCoreArea]
if {[$instance getOrient] ne "R0"} {
  fail placement "orientation [$instance getOrient]"
}
if {[$outline xMin] < [$core xMin] || [$outline yMin] < [$core yMin] || [$outline xMax] > [$core xMax] || [$outline yMax] > [$core yMax]} {
  fail placement "outline [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] leaves the core"
}
set site_master [[lindex [$block getRows] 0] getSite]
if {([$outline xMin] - [$core xMin]) % [$site_master getWidth] || ([$outline yMin] - [$core yMin]) % [$site_master getHeight]} {
  fail placement "origin off the site grid"
}
puts [format "TOP block of %.3f x %.3f um placed R0 at (%.3f, %.3f) in a die of %.3f x %.3f um" \
  $block_width $block_height $margin $margin $die_width $die_height]

# PIN ACCESS
# Each signal pin must touch the block's outline on a routing layer that
# runs across that edge, centred on one of the top's tracks of the layer.
proc on_track {grid direction position} {
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  return [expr {[lsearch -integer -sorted $tracks $position] >= 0}]
}
set reachable 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {[$layer getType] ne "ROUTING" || $tracks eq "NULL"} {
        fail pins "$name is on [$layer getName], which has no routing tracks"
        continue
      }
      if {$supply} {
        if {[$layer getName] ni {M8 M9}} {
          fail pins "$name has a shape on [$layer getName], not on M8 or M9"
        }
        continue
      }
      set x0 [expr {[$box xMin] + [$outline xMin]}]
      set y0 [expr {[$box yMin] + [$outline yMin]}]
      set x1 [expr {[$box xMax] + [$outline xMin]}]
      set y1 [expr {[$box yMax] + [$outline yMin]}]
      if {$x0 == [$outline xMin] || $x1 == [$outline xMax]} {
        set across HORIZONTAL
        set centre [expr {($y0 + $y1) / 2}]
      } elseif {$y0 == [$outline yMin] || $y1 == [$outline yMax]} {
        set across VERTICAL
        set centre [expr {($x0 + $x1) / 2}]
      } else {
        fail pins "$name does not touch the block's outline"
        continue
      }
      if {$x0 < [$outline xMin] || $y0 < [$outline yMin] || $x1 > [$outline xMax] || $y1 > [$outline yMax]} {
        fail pins "$name reaches outside the block's outline"
      } elseif {[$layer getDirection] ne $across} {
        fail pins "$name is on [$layer getName], which does not run across its edge"
      } elseif {![on_track $tracks $across $centre]} {
        fail pins "$name is off the [$layer getName] tracks"
      } else {
        incr reachable
      }
    }
  }
}
puts "TOP $reachable signal pins on the outline and on a track of their layer"

# TOP CONSTRAINTS
# The neighbours' registers are clocked at the block's mean clock arrival,
# which the Liberty view states in its header. Each port keeps the
# specification's budget outside the block, counted from that arrival, and
# for hold no time at all outside it.
set channel [open $block_lib]
set header [read $channel 4000]
close $channel
foreach clock {core_clk fabric_clk} {
  if {![regexp "$clock (-?\[0-9.\]+) ps" $header -> arrival($clock)]} {
    fail views "the Liberty header gives no mean arrival of $clock"
    set arrival($clock) 0
  }
}
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fabric_clk
# The clock-to-output arcs count from the block's internal clock arrival,
# which the view gives as its clock tree path, so the clocks are propagated.
set_propagated_clock [all_clocks]
# The view's arcs carry no derate, so the top applies the 5% OCV itself.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -cell_check
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {req*_ready rsp*}]
set_load 10 [get_ports -filter "direction == output" axi_*]
set_load 5 [get_ports -filter "direction == output" ahb_*]

set interfaces {
  west core_clk 445 {req*_valid req*_write req*_tag* req*_offset* req*_wdata*} {}
  east core_clk 445 {} {rsp*}
  axi core_clk 610 {axi_*} {axi_*}
  ahb fabric_clk 1500 {ahb_*} {ahb_*}
}
foreach {interface clock outside inputs outputs} $interfaces {
  set latency $arrival($clock)
  if {[llength $inputs]} {
    set ports [get_ports -filter "direction == input" $inputs]
    set_input_delay [expr {$latency + $outside}] -clock $clock -max $ports
    set_input_delay $latency -clock $clock -min $ports
  }
  if {[llength $outputs]} {
    set ports [get_ports -filter "direction == output" $outputs]
    set_output_delay [expr {$outside - $latency}] -clock $clock -max $ports
    set_output_delay [expr {-$latency}] -clock $clock -min $ports
  }
}

# ONE PATH PER INTERFACE AND CHECK
# A search drops the paths of the one before, so each is read at once.
proc worst_path {check args} {
  set path_end [lindex [find_timing_paths {*}$args -path_delay $check -group_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

puts "TOP corner $corner"
puts [format "TOP %-9s %-10s %-5s %8s %8s  %s" interface clock check outside slack path]
foreach {interface clock outside inputs outputs} $interfaces {
  foreach {check name budget} [list max setup $outside min hold 0] {
    set found {}
    if {[llength $inputs]} {
      lappend found [worst_path $check -from [get_ports -filter "direction == input" $inputs]]
    }
    if {[llength $outputs]} {
      lappend found [worst_path $check -to [get_ports -filter "direction == output" $outputs]]
    }
    set found [lsort -real -index 0 [lsearch -all -inline -not $found {}]]
    if {![llength $found]} {
      fail timing "no timed $name path on the $interface ports"
      continue
    }
    lassign [lindex $found 0] slack start end
    puts [format "TOP %-9s %-10s %-5s %8.1f %8.1f  %s -> %s" $interface $clock $name $budget $slack $start $end]
    if {$slack < 0} {
      fail timing "the $interface ports miss their $name budget by [format %.1f [expr {-$slack}]] ps at $corner"
    }
  }
}
verdict
