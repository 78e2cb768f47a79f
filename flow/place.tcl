source flow/settings.tcl
source flow/report.tcl
read_db $flow_dir/pdn.odb
source flow/libraries.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

# TIMING SETUP
read_sdc constraints/isopod_hmb_func.sdc
foreach check {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
  if {![check_setup -verbose $check]} {
    error "check_setup $check found constraint faults"
  }
}
# The flow leaves scan_en free so that its net is buffered like any other.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_pnr
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Synthesis buffers are rebuilt from the placement. The revision bits'
# tie cells keep their own, one for each bit, for metal-only fixes.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "u_control.g_revision*u_tie" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
remove_buffers
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
# After the chains, so that no spare flop joins one
source flow/spares.tcl

# PORT BUFFERS
# Ports are buffered after stitching. Buffered before it, each scan_out kept
# a buffer from its tie cell on a net of the port's name, which the netlist
# then merged with the chain's last flop. buffer_ports leaves out inputs
# under case analysis, so those get theirs from insert_buffer. The clock
# ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getName] in {core_clk fabric_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  incr port_buffers
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer_$port_buffers \
    -net_name port_buffer_net_$port_buffers
  puts "PLACE port buffer for [$bterm getName]"
}

# ELECTRICAL AND TIMING REPAIR
# Sizing and a few LVT swaps here leave the report with what the RTL itself
# is short of, rather than what the all-RVT mapping is.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/place.odb

# REPORTS
estimate_parasitics -placement
report_stage place
