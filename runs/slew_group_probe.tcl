# ECO round 2's early slew repeaters on a database with placement estimates
# at the round's wire scale, as chains alone (SLEW_PROBE_MODE=chains, as up
# to final 13) or as chains for nets of up to 16 loads and groups above
# (SLEW_PROBE_MODE=groups), then repair_design as the round runs it. Writes
# the load pins of the new nets that stay over 100 ps to
# $FLOW_DIR/slew_probe_<mode>.txt. Run from the project root:
#   PROBE_DB=build/flow/cts.odb FLOW_DIR=/tmp/probe SLEW_PROBE_MODE=groups \
#     openroad -exit runs/slew_group_probe.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/report.tcl
set eco_tag probe
set mode $::env(SLEW_PROBE_MODE)
file mkdir $flow_dir
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/eco_fixes.tcl
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
  error "no signal wire RC found in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_rc_scale}] -capacitance [expr {$wire_c * $eco_wire_rc_scale}]
estimate_parasitics -placement

set_max_transition 240 [current_design]
report_check_types -max_slew -violators > $flow_dir/probe_slew_240.rpt
set_max_transition 320 [current_design]
eco_early_slew_list $flow_dir/probe_slew_240.rpt $flow_dir/probe_slew_early.rpt 288 16
if {$mode eq "chains"} {
  eco_slew_chains $flow_dir/probe_slew_early.rpt BUFx12f_ASAP7_75t_R 200 0 probe_chain
} elseif {$mode eq "groups"} {
  eco_slew_chains $flow_dir/probe_slew_early.rpt BUFx12f_ASAP7_75t_R 200 0 probe_chain 16
  eco_slew_groups $flow_dir/probe_slew_early.rpt BUFx12f_ASAP7_75t_R 16 12 25.0 probe_group
} else {
  error "SLEW_PROBE_MODE must be chains or groups"
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
report_check_types -max_slew -violators > $flow_dir/probe_slew_left.rpt

set block [ord::get_db_block]
set_max_transition 100 [current_design]
report_check_types -max_slew -violators > $flow_dir/probe_slew_100.rpt
set in [open $flow_dir/probe_slew_100.rpt]
set out [open $flow_dir/slew_probe_$mode.txt w]
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)} $line -> pin slew]} continue
  set iterm [$block findITerm [eco_db_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match "probe_*" [[$iterm getNet] getName]]} {
    puts $out "[[$iterm getNet] getName] $slew"
  }
}
close $in
close $out
