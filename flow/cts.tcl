source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
read_db $flow_dir/place.odb
set ::clock_tree_built 0
source flow/timing_setup.tcl
set block [ord::get_db_block]

# SPARE CLOCK GATES
# They are dont_touch from the placement stage on, but the tree builder
# reconnects their clock pins and stops on a dont_touch cell (ODB-0370), so
# they are free in this session and held again in the next.
foreach inst [$block getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# CLOCK GATE CLONES
# A tree below each clock gate made its registers late against the gate's own
# clock pin, and the enable paths paid for it. Each gate is cloned instead,
# one clone for each compact group of at most $gate_sinks registers, and
# drives them with no buffer between.
proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Groups are also split until they span at most $group_span um (half
# perimeter), since a scattered group breaks the clock pin slew limit.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [sink_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_location $sink] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($span_x + $span_y) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $sinks] <= $limit && $span <= $::group_span} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lmap sink $sinks {list [lindex [sink_location $sink] $axis] $sink}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  if {[llength $sinks] > $limit} {
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set half [expr {($groups / 2) * $limit}]
  } else {
    set half [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set clones 0
foreach gate $gates {
  # Spare gates drive nothing
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [lmap iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  $gate swapMaster $gate_master
  set groups [split_sinks $sinks $gate_sinks]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "CTS [llength $gates] clock gates, $clones clones added"

# LEAF DRIVERS
# A gated register is clocked one gate later than the gate's own clock pin,
# which the tree builder does not see. Ungated registers get a buffer in the
# same place of the tree, so that both kinds arrive together.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaves 0
foreach clock_name {core_clk fabric_clk} {
  set clock_net [$block findNet $clock_name]
  set sinks [lmap iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    set iterm
  }]
  foreach group [split_sinks $sinks $gate_sinks] {
    incr leaves
    set leaf [odb::dbInst_create $block $leaf_master clkleaf_$leaves]
    [$leaf findITerm A] connect $clock_net
    set net [odb::dbNet_create $block clkleaf_net_$leaves]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    lassign [centroid $group] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
  }
}
puts "CTS $leaves leaf drivers for ungated registers"

# SRAM LEAF DRIVERS
# Left on the clock net, the SRAMs went on a macro tree of their own, clocked
# well ahead of the registers; hung on a register leaf afterwards, they came
# late by that leaf's wire and missed hold at their inputs. Each SRAM clock
# pin gets a leaf driver of its own beside the pin instead, which the tree
# builder balances with the other leaves.
set sram_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  incr sram_leaves
  set leaf [odb::dbInst_create $block $leaf_master clkleaf_sram_$sram_leaves]
  [$leaf findITerm A] connect $clock_net
  set net [odb::dbNet_create $block clkleaf_net_sram_$sram_leaves]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  puts [format "CTS %-50s on %s" [$inst getName] [$net getName]]
}
puts "CTS $sram_leaves SRAM leaf drivers"
detailed_placement

# CLOCK TREE
# Only the clock ports' nets get a tree; each gate drives its registers.
clock_tree_synthesis -clk_nets {core_clk fabric_clk} -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

write_db $flow_dir/cts_tree.odb

# TIMING WITH THE TREE
# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/isopod_hmb_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SHIFT CLOCK BALANCE
# Shift runs both clocks in phase from the tester. The fabric tree is short,
# so each crossing from it missed hold in shift until the fabric root got
# the delay that brings its mean arrival to the core tree's.
set core_mean [mean_clock_arrival core_clk slow]
set fabric_mean [mean_clock_arrival fabric_clk slow]
puts [format "CTS mean arrival at slow: core_clk %.1f ps, fabric_clk %.1f ps" $core_mean $fabric_mean]
set delays 0
while {$core_mean - $fabric_mean > $balance_tolerance && $delays < $balance_buffers_max} {
  incr delays
  insert_buffer -net fabric_clk -buffer_cell $clock_balance_buffer -buffer_name clkdelay_$delays \
    -net_name clkdelay_net_$delays
  estimate_parasitics -placement
  set fabric_mean [mean_clock_arrival fabric_clk slow]
}
puts [format "CTS %d delay buffers at the fabric_clk root, mean arrival now %.1f ps" $delays $fabric_mean]
report_clock_skew
report_clock_latency -include_internal_latency

repair_clock_nets
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $repair_tns_percent \
  -max_iterations $repair_iterations
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -allow_setup_violations

detailed_placement
# optimize_mirroring, the check and the database follow in flow/cts_mirror.tcl,
# in a session of its own: run here, after the repair steps, the step gave a
# different result each time (runs/clean_build.rst).
write_db $flow_dir/cts_dpl.odb
