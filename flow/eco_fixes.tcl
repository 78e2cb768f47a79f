# Fixes of the second ECO round, on the database that the first round routed
# and on its extracted parasitics. eco.tcl calls each eco_fix_<step> at its
# step. What the first round left on final 4 (runs/final_4.rst):
# - port skew: two port registers of the AXI B buffer, each alone on a leaf
#   buffer, were clocked 62 ps before the port registers' mean at SS, against
#   a limit of 5% of the period;
# - slew: nets of five to 28 loads spread across the data-macro row, which
#   the first round's repeaters (four loads at most) left alone;
# - hold: two scan inputs missed by a few ps after the route.

# Database name of a pin that the timer names: the database keeps the
# escapes of bus brackets in instance names.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# MARGINS
# The first round planned +10 ps of setup and +5 ps of hold on placement
# estimates for the nets that it touched, and its routed figures were
# -23.9 ps and -6.5 ps: the routes of new nets detour. This round keeps more.
# Slew: this round routes every wire again, and on final 5 two scan-enable
# nets at 307 and 312 ps came out of that route 2% to 4% over the 320 ps
# limit. So before any repair touches a net, and on the extracted parasitics
# alone, every net with a load pin over 288 ps (10% under the limit) gets
# repeaters. Later steps must not do it: a repair that resizes a driver times
# its nets on placement estimates, which miss the detour (final 6).
# Large trees move more on that route than small nets: on final 7 the
# scan-enable net of bank 0's park-queue clock-gate clones (74 loads, one
# BUFx24 driver at a corner of a 20 x 45 um box) went from 274 to 322 ps at
# FF (+18%, its path resistance from 4.2 to 4.6 kohm and its coupling
# capacitance +9%), while every other net over 230 ps moved by +10% at most
# (median +2%). So a net of more than 16 loads gets repeaters from 240 ps
# (25% under the limit), every other net from 288 ps.
proc eco_fix_before_repair {} {
  set ::eco_setup_margin $::eco2_setup_margin
  set ::eco_hold_margin $::eco2_hold_margin
  eco_port_skew_buffers 0.05 10.0 BUFx4_ASAP7_75t_R 4
  set_max_transition 240 [current_design]
  report_check_types -max_slew -violators > $::flow_dir/${::eco_tag}_slew_240.rpt
  set_max_transition 320 [current_design]
  eco_early_slew_list $::flow_dir/${::eco_tag}_slew_240.rpt $::flow_dir/${::eco_tag}_slew_early.rpt 288 16
  eco_slew_chains $::flow_dir/${::eco_tag}_slew_early.rpt BUFx12f_ASAP7_75t_R 200 0 ${::eco_tag}_early_chain 16
  eco_slew_groups $::flow_dir/${::eco_tag}_slew_early.rpt BUFx12f_ASAP7_75t_R 16 12 25.0 ${::eco_tag}_early_group
}

# The lines of a slew report (read against the lowest limit) that go into
# the early list: a load pin at or over small_limit_ps, or any load pin of a
# net with more than fanout loads. Fails on a report with no parsed line.
proc eco_early_slew_list {report_file list_file small_limit_ps fanout} {
  set block [ord::get_db_block]
  set in [open $report_file]
  set out [open $list_file w]
  set parsed 0
  set kept 0
  set large [dict create]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} continue
    incr parsed
    set keep [expr {$slew >= $small_limit_ps}]
    if {!$keep} {
      set iterm [$block findITerm [eco_db_name $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} { incr loads }
        }
        if {$loads > $fanout} {
          set keep 1
          dict set large [[$iterm getNet] getName] $loads
        }
      }
    }
    if {$keep} {
      puts $out $line
      incr kept
    }
  }
  close $in
  close $out
  if {$parsed == 0} {
    error "ECO early slew list: no violator parsed in $report_file"
  }
  puts "ECO early slew list: $kept of $parsed load pins kept, [dict size $large] nets of more than $fanout loads under $small_limit_ps ps"
}

# PORT REGISTERS
# The registers that an input port's data reaches through logic alone, and
# those that drive an output port through logic alone. Clock, reset, scan
# enable and test mode ports are left out. Sign-off counts the first and last
# register of each scan chain as port registers too, so scan_in and scan_out
# stay in.
proc eco_port_registers {} {
  set registers [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode)$} [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D SI}} continue
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $registers]
}

# PORT SKEW
# Sign-off takes a register's clock arrival at SS as the mean of its early and
# late arrival, and holds each port register to within 5% of the period of
# the mean over every register of its clock, port registers or not. On final
# 14 the round read the late arrival against the port registers' own mean and
# scaled it by 0.94, and sign-off then found nine east port 0 registers 61.7
# ps early: the round had moved seven registers of their leaf net behind a
# buffer, so the nine left on it drove less load and came earlier. So each
# pass reads both arrivals at the slow corner against the mean of all
# registers, a port register more than the limit less the margin before the
# mean gets a buffer on its clock pin (port registers that share a leaf net
# share it), and the passes repeat until none is left or the passes run out.
# Late ones are only reported: a buffer cannot make them earlier.
proc eco_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc eco_port_skew_buffers {fraction margin_ps buffer_cell passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [eco_port_registers]
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sums [dict create]
    set counts [dict create]
    foreach pin $registers {
      set clock [get_property $pin clocks]
      if {[llength $clock] != 1} continue
      set arrival [eco_clock_arrival $pin]
      if {$arrival eq ""} continue
      set clock [get_full_name $clock]
      if {![dict exists $sums $clock]} {
        dict set sums $clock 0.0
      }
      dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
      dict incr counts $clock
    }
    set early [dict create]
    set spread [dict create]
    foreach name $port_registers {
      set pin [get_pins -quiet "[eco_db_name $name]/CLK"]
      if {$pin eq ""} continue
      set clock [get_property $pin clocks]
      if {[llength $clock] != 1} continue
      set clock [get_full_name $clock]
      set arrival [eco_clock_arrival $pin]
      if {$arrival eq "" || ![dict exists $sums $clock]} continue
      set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
      set limit [expr {$fraction * [get_property [get_clocks $clock] period]}]
      set deviation [expr {$arrival - $mean}]
      if {![dict exists $spread $clock]} {
        dict set spread $clock [list $deviation $deviation 0]
      }
      lassign [dict get $spread $clock] lowest highest count
      dict set spread $clock [list [expr {min($lowest, $deviation)}] [expr {max($highest, $deviation)}] [incr count]]
      if {$deviation < -($limit - $margin_ps)} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {clock range} $spread {
      lassign $range lowest highest count
      puts [format "ECO port skew pass %d: %s, mean arrival %.1f ps over %d registers, %d port registers from %.1f to %.1f ps of it" \
        $pass $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}] [dict get $counts $clock] \
        $count $lowest $highest]
    }
    puts "ECO port skew pass $pass: [llength [concat {*}[dict values $early]]] port registers early by more than the limit less $margin_ps ps, on [dict size $early] leaf nets"
    if {[dict size $early] == 0} break
    if {$pass == $passes} {
      puts "ECO port skew: early port registers left after $passes passes"
      break
    }
    dict for {net pins} $early {
      set xs 0.0
      set ys 0.0
      foreach pin $pins {
        lassign [[$block findITerm [eco_db_name [get_full_name $pin]]] getAvgXY] ok x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set location [list [expr {$xs / [llength $pins] / $dbu}] [expr {$ys / [llength $pins] / $dbu}]]
      incr inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name ${::eco_tag}_port_skew_$inserted -net_name ${::eco_tag}_port_skew_net_$inserted
      puts "ECO port skew: $buffer_cell ahead of [llength $pins] clock pins of $net"
    }
  }
  puts "ECO port skew: $inserted clock buffers"
}

# SLEW CHAINS
# A net of more than max_loads loads whose load pins miss the slew limit gets
# a chain of repeaters from its driver towards its farthest load, at
# n - 1 evenly spaced points, n = ceil(sqrt(slew / target)). Each load hangs
# on the nearest point of the chain (the driver is point 0), and each repeater
# drives its own loads and the next repeater.
proc eco_fix_after_repeaters {} {
  eco_slew_chains $::flow_dir/${::eco_tag}_slew_misses.rpt BUFx12f_ASAP7_75t_R 200 4 ${::eco_tag}_slew_chain
}

# Nets of more than min_loads and at most max_loads loads; the repeaters are
# named prefix_N
proc eco_slew_chains {report_file buffer_cell target_ps min_loads prefix {max_loads Inf}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} continue
    set iterm [$block findITerm [eco_db_name $pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  close $file
  set inserted 0
  set chained 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $min_loads || [llength $loads] > $max_loads} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} continue
    set far_distance -1
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      lappend placed [list $iterm $x $y]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set fx $x
        set fy $y
      }
    }
    set segments [expr {max(2, int(ceil(sqrt($slew / $target_ps))))}]
    set points {}
    for {set i 0} {$i < $segments} {incr i} {
      lappend points [list [expr {$dx + ($fx - $dx) * $i / double($segments)}] [expr {$dy + ($fy - $dy) * $i / double($segments)}]]
    }
    # Stage of each load: its nearest point
    set stages [dict create]
    foreach entry $placed {
      lassign $entry iterm x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $segments} {incr i} {
        lassign [lindex $points $i] px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $i
        }
      }
      dict lappend stages $best [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
    set added 0
    for {set i 1} {$i < $segments} {incr i} {
      set pins {}
      for {set j $i} {$j < $segments} {incr j} {
        if {[dict exists $stages $j]} { lappend pins {*}[dict get $stages $j] }
      }
      if {[llength $pins] == 0} break
      lassign [lindex $points $i] px py
      set number [expr {$inserted + 1}]
      # One name at a time: a list of names with escaped brackets matches nothing
      set load_pins [lmap pin $pins { get_pins $pin }]
      if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
                    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                    -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number} message]} {
        puts "ECO slew chains: net $name stopped at point $i: $message"
        break
      }
      incr inserted
      incr added
    }
    if {$added > 0} { incr chained }
  }
  puts "ECO slew chains: $inserted repeaters on $chained nets of more than $min_loads loads"
}

# SLEW GROUPS
# A chain leaves each of its points with the loads nearest to it, and on a
# net of many loads spread around its driver one point can keep many. On
# final 13 the last point of one chain drove the scan-enable pins of 22
# clock-gate clones over about 60 by 55 um and missed the slew limit at
# sign-off; on final 14's clock tree database the chains of round 2 left
# points with up to 63 loads and spans up to 70 um. So a net of more than
# min_loads loads instead has its loads split in halves across the longer
# side of their box until each group has at most group_loads loads within
# group_span um each way, and each group gets a repeater at its centre,
# driven by the net's own driver.
proc eco_slew_split {entries group_loads group_span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $entries] <= $group_loads && max($width, $height) <= $group_span * $dbu} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_slew_split [lrange $sorted 0 [expr {$half - 1}]] $group_loads $group_span] \
                 [eco_slew_split [lrange $sorted $half end] $group_loads $group_span]]
}

proc eco_slew_groups {report_file buffer_cell min_loads group_loads group_span prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [$block findITerm [eco_db_name $pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
  }
  close $file
  set inserted 0
  set split 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set entries {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend entries [list $iterm $x $y] }
    }
    if {[llength $entries] <= $min_loads} continue
    set groups [eco_slew_split $entries $group_loads $group_span]
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $dbu}]
      # One name at a time: a list of names with escaped brackets matches nothing
      set load_pins [lmap entry $group {
        set iterm [lindex $entry 0]
        get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }]
      set number [expr {$inserted + 1}]
      if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location [list $cx $cy] \
                    -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number} message]} {
        puts "ECO slew groups: net $name stopped: $message"
        break
      }
      incr inserted
    }
    incr split
  }
  puts "ECO slew groups: $inserted repeaters on $split nets of more than $min_loads loads"
}

# HOLD LEFTOVERS
# repair_timing -hold can leave endpoints unrepaired (RSZ-0064). Each data
# pin that still misses hold at either corner gets a buffer of its own
# beside it, if the setup slack through it allows the buffer's delay.
proc eco_fix_after_repair {} {
  eco_hold_leftovers BUFx2_ASAP7_75t_R 40.0
}

proc eco_hold_leftovers {buffer_cell setup_room_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} continue
      dict set pins [get_full_name $pin] [get_property $path_end slack]
    }
  }
  set inserted 0
  dict for {name slack} $pins {
    set pin [get_pins [eco_db_name $name]]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_room_ps} {
      puts "ECO hold leftovers: $name misses hold by [format %.1f $slack] ps, setup slack $setup ps: left"
      continue
    }
    lassign [[$block findITerm [eco_db_name $name]] getAvgXY] ok x y
    incr inserted
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${::eco_tag}_hold_$inserted -net_name ${::eco_tag}_hold_net_$inserted
    puts "ECO hold leftovers: $buffer_cell ahead of $name (hold slack [format %.1f $slack] ps)"
  }
  puts "ECO hold leftovers: $inserted buffers"
}
