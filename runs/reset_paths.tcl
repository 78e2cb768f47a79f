source flow/settings.tcl
source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# RESET_NETLIST names the synthesized netlist
read_verilog $::env(RESET_NETLIST)
link_design isopod_hmb
read_sdc constraints/isopod_hmb_func.sdc

# A reset copy reaches the other domain through the clear pins of its
# synchroniser, so timing through clear and preset arcs is switched on.
set sta_preset_clear_arcs_enabled 1

# ENDPOINTS OF EACH CLOCK
# Register data pins, and the enables of the clock gates on the clock net
foreach clock {core_clk fabric_clk} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" -of_objects [get_pins -of_objects [get_nets $clock]]]
  set endpoints($clock) [concat [all_registers -clock $clock -data_pins] [get_pins -of_objects $gates -filter "name == ENA"]]
}

# ENDPOINT LISTS
puts "RESET fabric_rst_n into core_clk logic"
report_checks -from [get_ports fabric_rst_n] -to $endpoints(core_clk) \
  -group_path_count 1000 -endpoint_path_count 1 -unconstrained -format end
puts "RESET core_rst_n into fabric_clk logic"
report_checks -from [get_ports core_rst_n] -to $endpoints(fabric_clk) \
  -group_path_count 1000 -endpoint_path_count 1 -unconstrained -format end

# WORST PATH OF EACH
report_checks -from [get_ports fabric_rst_n] -to $endpoints(core_clk) -unconstrained -format full
report_checks -from [get_ports core_rst_n] -to $endpoints(fabric_clk) -unconstrained -format full
