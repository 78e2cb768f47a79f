# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode: shift is off, and the reset synchronisers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {req*_ready rsp*}]
set_load 10 [get_ports -filter "direction == output" axi_*]
set_load 5 [get_ports -filter "direction == output" ahb_*]
set_load 5 [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_64x28 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# WEST REQUEST PORTS
set west_inputs [get_ports {req*_valid req*_write req*_tag* req*_offset* req*_wdata*}]
set_input_delay {*}$core_outside -max 445 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 445 [get_ports req*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req*_ready]

# EAST RESPONSE PORTS
set_output_delay {*}$core_outside -max 445 [get_ports rsp*]
set_output_delay {*}$core_outside -min 0 [get_ports rsp*]

# NORTH AXI MASTER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 610 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 610 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# SOUTH SCAN PORTS
# Chain ends are given 40% of the period outside, as in shift.
set_input_delay {*}$core_outside -max 445 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 445 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# SOUTH AHB SLAVE
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1500 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1500 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronisers, so only a bound on their spread through the block is kept.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold on the reset pins is covered by the synchronisers' second stage.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# The AHB handshake crosses by a request and acknowledge through two-flop
# synchronisers, with data held until the acknowledge returns. One core
# period bounds the request, acknowledge and held data in both directions.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
