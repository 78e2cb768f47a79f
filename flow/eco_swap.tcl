# ECO swap stage: threshold-voltage swaps on the routed database of the
# second ECO round, with no route change.
# An RVT cell and its LVT twin have the same footprint and pins, so a swap
# leaves every wire and via in place and the extracted parasitics of the
# routed database stay exact: this stage times what sign-off will time. The
# ECO rounds time the nets that they create on placement estimates, and their
# routes then came out longer (final 4: +10 ps planned, -23.9 ps routed).
# Setup: every RVT cell that drives a point of a path under the setup margin
# at the slow corner becomes LVT, pass after pass. Hold: a swap after which a
# pin of the cell has less than the hold margin at either corner is undone,
# and the cell is not swapped again. Slew: the driver of each net that
# misses the slew limit becomes LVT. Clock gates: a gate whose enable is
# still under the setup margin after the passes becomes LVT if the block's
# setup and hold stay no worse, and the passes then run again.
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/eco2.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/crossing_hold.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco2_after.spef
}
report_stage swap_before

set swap_passes 20
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The LVT twin of an RVT master that the flow may use, or ""
proc lvt_twin {master_name} {
  if {![string match *_75t_R $master_name]} { return "" }
  set twin [string range $master_name 0 end-1]L
  if {[$::db findMaster $twin] eq "NULL"} { return "" }
  foreach pattern $::dont_use_pnr {
    if {[string match $pattern $twin]} { return "" }
  }
  return $twin
}

proc swap_to {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

proc hold_slack_of {inst} {
  set worst Inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swapped [dict create]
set barred [dict create]
# CLOCK GATES
# At a clock gate's enable the setup time is the gate's own, and the passes
# leave the gates RVT (the gates are barred from repair, and a gate is the
# end of its enable path, not a driver on it). Where an enable
# is still under the setup margin after the passes, the gate becomes its LVT
# twin, of the same footprint. The twin's clock arc is faster as well, so its
# registers are clocked earlier: a gate's swap stands only if the worst setup
# slack at the slow corner and the total of the negative ones are no worse
# than before it, and the worst hold slack at each corner is no worse than
# before it or at least the hold margin.
proc gate_twin {master_name} {
  if {![string match ICG*_75t_R $master_name]} { return "" }
  set twin [string range $master_name 0 end-1]L
  if {[$::db findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc block_slacks {} {
  set setup Inf
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path_end slack])}]
  }
  set holds {}
  foreach corner {slow fast} {
    set hold Inf
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path_end slack])}]
    }
    lappend holds $hold
  }
  return [list $setup $total {*}$holds]
}

# Round 1 is the passes and then the gates; round 2 repeats the passes for
# the paths into the gates' registers, which the gate swaps clock earlier.
foreach round {1 2} {
  for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $swap_setup_margin \
                -group_path_count 100000 -endpoint_path_count 1]
    set candidates [dict create]
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL" || [dict exists $barred [$inst getName]]} continue
        set twin [lvt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} { dict set candidates [$inst getName] [list $inst $twin] }
      }
    }
    puts "SWAP round $round pass $pass: [llength $ends] endpoints under $swap_setup_margin ps, [dict size $candidates] RVT cells on their paths"
    if {[dict size $candidates] == 0} break
    dict for {name entry} $candidates {
      lassign $entry inst twin
      dict set swapped $name [list $inst [[$inst getMaster] getName]]
      swap_to $inst $twin
    }
    # Hold: undo the swaps that leave a pin of the cell under the hold margin
    set undone 0
    dict for {name entry} $candidates {
      lassign $entry inst twin
      if {[hold_slack_of $inst] < $swap_hold_margin} {
        swap_to $inst [lindex [dict get $swapped $name] 1]
        dict unset swapped $name
        dict set barred $name 1
        incr undone
      }
    }
    puts "SWAP round $round pass $pass: [expr {[dict size $candidates] - $undone}] cells to LVT, $undone undone for hold"
  }
  if {$round == 2} break

  set gates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $swap_setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set inst [$block findInst [db_name [get_full_name $cell]]]
    if {$inst eq "NULL"} continue
    set twin [gate_twin [[$inst getMaster] getName]]
    if {$twin ne ""} { dict set gates [$inst getName] [list $inst $twin] }
  }
  set gates_kept 0
  dict for {name entry} $gates {
    lassign $entry inst twin
    lassign [block_slacks] setup total hold_slow hold_fast
    set master [[$inst getMaster] getName]
    swap_to $inst $twin
    lassign [block_slacks] new_setup new_total new_hold_slow new_hold_fast
    set kept [expr {$new_setup >= $setup && $new_total >= $total \
                    && ($new_hold_slow >= $hold_slow || $new_hold_slow >= $swap_hold_margin) \
                    && ($new_hold_fast >= $hold_fast || $new_hold_fast >= $swap_hold_margin)}]
    if {$kept} {
      dict set swapped $name [list $inst $master]
      incr gates_kept
    } else {
      swap_to $inst $master
    }
    puts [format "SWAP gate %s to %s: setup %.1f -> %.1f ps, TNS %.1f -> %.1f ps, hold slow %.1f -> %.1f, fast %.1f -> %.1f ps, %s" \
            $name $twin $setup $new_setup $total $new_total $hold_slow $new_hold_slow $hold_fast $new_hold_fast \
            [expr {$kept ? "kept" : "undone"}]]
  }
  puts "SWAP gates: [dict size $gates] clock gates with enables under $swap_setup_margin ps, $gates_kept to LVT"
}

# SLEW
# The driver of each net with a load pin over the slew limit becomes LVT,
# whose lower drive resistance shortens the edge; the same hold rule holds.
set slew_report $flow_dir/swap_slew_misses.rpt
report_check_types -max_slew -violators > $slew_report
set drivers [dict create]
set file [open $slew_report]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm [db_name $pin]]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  # Clock nets keep their drivers: a swap there moves the clock arrivals
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $barred [$inst getName]]} continue
    set twin [lvt_twin [[$inst getMaster] getName]]
    if {$twin ne ""} { dict set drivers [$inst getName] [list $inst $twin] }
  }
}
close $file
set undone 0
dict for {name entry} $drivers {
  lassign $entry inst twin
  dict set swapped $name [list $inst [[$inst getMaster] getName]]
  swap_to $inst $twin
}
dict for {name entry} $drivers {
  lassign $entry inst twin
  if {[hold_slack_of $inst] < $swap_hold_margin} {
    swap_to $inst [lindex [dict get $swapped $name] 1]
    dict unset swapped $name
    incr undone
  }
}
puts "SWAP slew: [expr {[dict size $drivers] - $undone}] drivers of nets over the slew limit to LVT, $undone undone for hold"
report_check_types -max_slew -violators > $flow_dir/swap_slew_left.rpt
puts "SWAP [dict size $swapped] cells swapped to LVT in all"
report_stage swap

write_db $flow_dir/swap.odb
