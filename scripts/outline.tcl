source flow/settings.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/final.odb"}]
set out_dir [expr {[info exists ::env(SIGNOFF_OWN_DIR)] ? $::env(SIGNOFF_OWN_DIR) : "build/own"}]
set floorplan_file $flow_dir/floorplan.odb
file mkdir $out_dir
set report [open $out_dir/outline.rpt w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc judge {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    say "$text  PASS"
  } else {
    say "$text  FAIL"
    incr ::failures
  }
}

proc finish {} {
  say "OUTLINE [expr {$::failures ? "FAIL" : "PASS"}]"
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

say "OUTLINE  database $odb_file, floorplan $floorplan_file"
foreach file [list $odb_file $floorplan_file] {
  if {![file exists $file]} {
    say "FAIL no database $file"
    incr failures
  }
}
if {$failures} finish

# Areas in um2 of one block
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create cells 0.0 physical 0.0 macros 0.0 count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      dict set result physical [expr {[dict get $result physical] + $area}]
    } else {
      dict set result cells [expr {[dict get $result cells] + $area}]
      dict incr result count
    }
  }
  return $result
}

proc box_um {box dbu} {
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

# FINAL DATABASE
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea] $dbu] die_width die_height
lassign [box_um [$block getCoreArea] $dbu] core_width core_height
set core_area [expr {$core_width * $core_height}]
set final [areas $block]
set free_area [expr {$core_area - [dict get $final macros]}]

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [box_um [$floorplan_block getDieArea] $dbu] floorplan_width floorplan_height
lassign [box_um [$floorplan_block getCoreArea] $dbu] floorplan_core_width floorplan_core_height
set floorplan [areas $floorplan_block]
set floorplan_utilisation [expr {([dict get $floorplan cells] + [dict get $floorplan macros]) \
  / ($floorplan_core_width * $floorplan_core_height)}]

say [format "die   %9.3f x %8.3f um  %10.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
say [format "core  %9.3f x %8.3f um  %10.1f um2" $core_width $core_height $core_area]
say [format "macros %31.1f um2" [dict get $final macros]]
say [format "standard cells %23.1f um2 in %d cells, taps, fillers and decaps %.1f um2 apart" \
  [dict get $final cells] [dict get $final count] [dict get $final physical]]
say [format "standard-cell utilisation %.1f%% of the core less the macros (%.1f um2)" \
  [expr {100.0 * [dict get $final cells] / $free_area}] $free_area]
say [format "utilisation with macros %.1f%% of the core, %.1f%% at the floorplan" \
  [expr {100.0 * ([dict get $final cells] + [dict get $final macros]) / $core_area}] [expr {100.0 * $floorplan_utilisation}]]
say ""

# AGAINST THE SETTINGS
set ratio [expr {$die_width / $die_height}]
judge {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio} \
  [format "aspect ratio %.3f:1, long side west to east, against %.2f:1" $ratio $aspect_ratio]
judge {abs($die_width - $floorplan_width) < 0.001 && abs($die_height - $floorplan_height) < 0.001} \
  [format "die equals the floorplan's %.3f x %.3f um" $floorplan_width $floorplan_height]
judge {abs($die_width - $core_width - 2.0 * $core_margin) < 0.001 && abs($die_height - $core_height - 2.0 * $core_margin) < 0.001} \
  [format "core margin %.2f um on every side" $core_margin]
if {[llength $core_size] == 2} {
  lassign $core_size fixed_width fixed_height
  judge {abs($core_width - $fixed_width) < 0.001 && abs($core_height - $fixed_height) < 0.001} \
    [format "core equals the fixed %.3f x %.3f um" $fixed_width $fixed_height]
} else {
  judge {abs($floorplan_utilisation - $target_utilisation) <= 0.015} \
    [format "floorplan utilisation %.1f%% against %.1f%%, core derived from the netlist" \
      [expr {100.0 * $floorplan_utilisation}] [expr {100.0 * $target_utilisation}]]
}
finish
