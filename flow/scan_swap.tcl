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

set unswapped 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
puts "SCAN $unswapped flops with asynchronous reset or set left without a scan twin"
