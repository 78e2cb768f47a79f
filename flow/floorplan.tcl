source flow/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $flow_dir/synth.v
link_design $design
read_sdc constraints/isopod_hmb_func.sdc

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die keeps the aspect ratio and the core sits inside it with an equal
# margin, so the core height solves aspect*(h + 2m)*h - 2m*h = area.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $target_utilisation}]
  set b [expr {($aspect_ratio - 1.0) * 2.0 * $core_margin}]
  set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_width [expr {$aspect_ratio * ($core_height + 2.0 * $core_margin)}]
  set core_width [expr {round(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "AREA cells %.1f um2, macros %.1f um2, utilisation %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# PINS AND MACROS
source flow/pins.tcl
source flow/macros.tcl

# TAPS
# Rows stop one halo short of every macro, which is the macros' keep-out.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

report_design_area
write_db $flow_dir/floorplan.odb
