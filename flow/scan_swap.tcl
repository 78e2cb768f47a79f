# Replace every plain flop by its scan twin under the same name. The chain
# input is tied back to the flop's own output until the chains are stitched,
# and the enable goes to scan_en.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped [dict create]
set plain [dict create]
foreach {from to} $scan_pairs {
  dict set plain $from [[ord::get_db] findMaster $to]
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $plain $master_name]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $plain $master_name] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  dict incr swapped $master_name
}
dict for {master count} $swapped {
  puts "SCAN $count $master swapped"
}


# SCAN MUXES
# No scan flop has an asynchronous reset, so flops with one get an AO22 in
# front of D: D when scan_en is low, the chain input when it is high.
set scan_enable_n [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set muxed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_reset_flop} continue
  set data [[$inst findITerm D] getNet]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster $scan_mux] scan_mux_$muxed]
  set muxed_data [odb::dbNet_create $block scan_mux_${muxed}_d]
  [$inst findITerm D] disconnect
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_enable_n
  [$mux findITerm B1] connect [[$inst findITerm QN] getNet]
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_data
  [$inst findITerm D] connect $muxed_data
  incr muxed
}
puts "SCAN $muxed flops with asynchronous reset given a scan mux"
