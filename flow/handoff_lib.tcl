source flow/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)

# ONE CORNER
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
suppress_message STA 1212
foreach lib [concat [corner_library_set $corner] $macro_libs] {
  read_liberty $lib
}
read_sdc constraints/isopod_hmb_views.sdc
read_parasitics

# PORT PATHS THROUGH THE MACROS
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {![llength $macros]} {
  error "no SRAM macro found"
}
set through_macros [concat \
  [find_timing_paths -from [all_inputs -no_clocks] -to $macros -group_path_count 1] \
  [find_timing_paths -from $macros -to [all_outputs] -group_path_count 1]]
set macro_note [expr {[llength $through_macros] ? "Some port arcs pass through a macro and are estimates." \
  : "No port arc passes through a macro."}]

# MEAN CLOCK ARRIVAL
set arrivals {}
foreach clock {core_clk fabric_clk} {
  lappend arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts "VIEW $corner mean clock arrival at the registers: [join $arrivals {, }]"

# MODEL
set view $handoff_dir/isopod_hmb_$corner.lib
write_timing_model -library_name isopod_hmb_$corner -cell_name isopod_hmb $view.raw
set comment [join [list \
  "Isopod-HMB port timing model at $corner, func mode, written by flow/handoff_lib.tcl from $handoff_db" \
  "with parasitics $parasitics and [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks." \
  "Mean clock arrival at the registers: [join $arrivals {, }]." \
  "The SRAM macros have a typical view only, so every figure that rests on them is an estimate." \
  $macro_note]]
set channel [open $view.raw]
set text [read $channel]
close $channel
if {![regsub {comment\s*: "";} $text "comment : \"$comment\";" text]} {
  error "no comment line in the written model"
}
# OUTPUT PIN CAPACITANCE
# write_timing_model gives each output pin the capacitance of the block's own
# net behind it, while its arcs already include that net. The top check's
# timer adds a driver pin's capacitance to the load that it drives, so the
# net was counted twice: the top check read the AXI write data at SS 40.6 ps
# short of its budget with the capacitance and 33.2 ps inside it without
# (runs/clean_build.rst). Output pins keep no capacitance.
set lines {}
set in_output 0
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\s*\(} $line]} { set in_output 0 }
  if {[regexp {direction\s*:\s*output\s*;} $line]} { set in_output 1 }
  if {$in_output && [regexp {^\s*capacitance\s*:} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
set text [join $lines "\n"]
puts "VIEW $dropped output pin capacitances removed"
set channel [open $view w]
puts -nonewline $channel $text
close $channel
file delete $view.raw
puts "VIEW $view: $macro_note"
