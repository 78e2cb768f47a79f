source flow/settings.tcl
source flow/report.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $flow_dir/$stage.odb

# Boxes of the die, core, macros, cells and pins for the layout picture
set block [ord::get_db_block]
set channel [open $flow_dir/${stage}_boxes.tsv w]
proc box_line {channel kind unit box} {
  puts $channel [join [list $kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
box_line $channel die - [$block getDieArea]
box_line $channel core - [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $channel macro - [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]] || [string match *_twin [$inst getName]]} {
    box_line $channel spare - [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    box_line $channel cell [unit_of [$inst getName]] [$inst getBBox]
  } else {
    box_line $channel tap - [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    box_line $channel pin - [$bterm getBBox]
  }
}
close $channel
