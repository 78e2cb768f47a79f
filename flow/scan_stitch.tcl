# Scan elements are stitched in a serpentine order over the placed flops and
# cut into chains of equal length. A lockup latch goes wherever a chain passes
# from one clock to the other, and no chain ends on a synchroniser's first
# stage.
set block [ord::get_db_block]
set db [ord::get_db]
set core_bottom [[$block getCoreArea] yMin]
set stripe_height [expr {round($scan_stripe * [$block getDbUnitsPerMicron])}]

proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input ""
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  if {$root eq ""} {
    error "clock net [$net getName] reaches no clock port"
  }
  dict set ::clock_roots $net $root
  return $root
}
set clock_roots [dict create]

# SCAN ELEMENTS
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {$master eq $scan_reset_flop} {
    set mux [[[$inst findITerm D] getNet] getFirstOutput]
    if {$mux eq "NULL" || [[[$mux getInst] getMaster] getName] ne $scan_mux} {
      error "[$inst getName] has no scan mux in front of D"
    }
    set scan_input [[$mux getInst] findITerm B1]
  } else {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set stripe [expr {($y - $core_bottom) / $stripe_height}]
  set key [expr {$stripe % 2 ? -$x : $x}]
  lappend elements [list $clock $stripe $key $inst $scan_input]
}
set elements [lsort -integer -index 2 $elements]
set elements [lsort -integer -index 1 $elements]
set elements [lsort -index 0 $elements]
set total [llength $elements]
puts "SCAN $total elements"

# CHAINS
proc is_first_stage {inst} {
  return [regexp {(^|\.)meta(\[|\$|$| )} [$inst getName]]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $elements $first $last]
  if {[is_first_stage [lindex $members end 3]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }
  if {[is_first_stage [lindex $members end 3]]} {
    error "chain $chain still ends on a synchroniser"
  }
  lappend chains $members
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Tie cells left driving nothing are removed with their net
proc release_net {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        return
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# STITCHING
set chain_file [open $flow_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind\tclock"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous_net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach element [lindex $chains $chain] {
    lassign $element clock stripe key inst scan_input
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block [$db findMaster $scan_lockup] scan_lockup_$lockups]
      set lockup_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_net
      lassign [$previous_inst getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      puts $chain_file "$chain\t$position\t[$lockup getName]\tlockup\t$previous_clock"
      set previous_net $lockup_net
      incr lockups
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    puts $chain_file "$chain\t$position\t[$inst getName]\tflop\t$clock"
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }
  set scan_out [port_net "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  release_net $old_net
  $scan_out connect $previous_net
  lappend lengths $position
}
close $chain_file

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "SCAN $scan_chains chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest > 1.10 * $shortest} {
  error "scan chains are not balanced within 10%"
}
