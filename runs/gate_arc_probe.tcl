source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::env(PROBE_DB)
foreach lib [concat [corner_library_set SS] $macro_libs] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/isopod_hmb_shift.sdc
set block [ord::get_db_block]

# TEST ENABLE SOURCES
# PROBE_DB names the database and PROBE_GATE one gate whose pins are read
proc source_of {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [list undriven $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "$master [$inst getName]" $inversions]
    }
  }
}
set sources [dict create]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set se [[$inst findITerm SE] getNet]
  set key [expr {$se eq "NULL" ? "unconnected" : [source_of $se]}]
  if {[string match spare_* [$inst getName]]} { set key "spare: $key" }
  dict incr sources $key
}
puts "PROBE $gates clock gates"
dict for {key count} $sources { puts "PROBE SE source {$key}: $count gates" }

# ONE GATE AND THE DISABLED ARCS
set probe_gate $::env(PROBE_GATE)
puts "PROBE gate $probe_gate"
foreach pin {CLK ENA SE GCLK} {
  set p [get_pins $probe_gate/$pin]
  puts "PROBE   $pin net [get_full_name [get_nets -of_objects $p]] logic value [sta::pin_sim_logic_value $p]"
}
report_disabled_edges
