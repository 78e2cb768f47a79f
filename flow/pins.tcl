# Ports in the order of the interface specification, bits from 0 up
set port_bits [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list -1 $name]
  }
}

proc ports_of {bases} {
  set names {}
  foreach base $bases {
    if {![dict exists $::port_bits $base]} {
      error "no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $::port_bits $base]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spread pins evenly from one end of a span to the other, on the layer's tracks.
proc place_edge {edge names from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $::pin_layer_we -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $::pin_layer_we -location [list $die_width $track] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $::pin_layer_ns -location [list $track $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $::pin_layer_ns -location [list $track 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

# WEST REQUEST PORTS
# Port 0 at the top, so the list runs north to south.
set west {}
foreach port {0 1 2 3} {
  lappend west {*}[ports_of [lmap field {valid ready write tag offset wdata} {string cat req${port}_ $field}]]
}
place_edge west [lreverse $west] $core_y0 $core_y1

# EAST RESPONSE PORTS
set east {}
foreach port {0 1 2 3} {
  lappend east {*}[ports_of [lmap field {valid write error tag rdata} {string cat rsp${port}_ $field}]]
}
place_edge east [lreverse $east] $core_y0 $core_y1

# NORTH AXI MASTER
set north [ports_of {
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen
  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
  axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen
  axi_wvalid axi_wready axi_wdata axi_wlast
  axi_bvalid axi_bready axi_bid axi_bresp
}]
place_edge north $north $core_x0 $core_x1

# SOUTH: AHB WEST, CLOCKS AND RESETS IN THE MIDDLE, SCAN EAST
set core_width_pins [expr {$core_x1 - $core_x0}]
set ahb [ports_of {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp
}]
place_edge south $ahb [expr {$core_x0 + 0.05 * $core_width_pins}] [expr {$core_x0 + 0.40 * $core_width_pins}]
set middle [expr {$core_x0 + 0.5 * $core_width_pins}]
place_edge south [ports_of {core_clk core_rst_n fabric_clk fabric_rst_n}] [expr {$middle - 4.0}] [expr {$middle + 4.0}]
set scan [ports_of {scan_en test_mode scan_in scan_out}]
place_edge south $scan [expr {$core_x0 + 0.60 * $core_width_pins}] [expr {$core_x0 + 0.95 * $core_width_pins}]

# Every port has a place
set placed [dict create]
foreach name [concat $west $east $north $ahb $scan core_clk core_rst_n fabric_clk fabric_rst_n] {
  dict set placed $name 1
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no side"
  }
}
