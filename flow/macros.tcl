proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one macro, sorted by hierarchical name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc bank_of {inst} {
  if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  return $bank
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Snap to the placement grid measured from the core origin
proc on_grid {x y} {
  set gx [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width) * $::site_width}]
  set gy [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height}]
  return [list $gx $gy]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [on_grid $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "MACRO %-60s %-5s %8.3f %8.3f" [$inst getName] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# Split every row that crosses the band from low to high between y0 and y1
proc cut_rows_at {low high y0 y1} {
  set block [ord::get_db_block]
  set low_dbu [to_dbu $low]
  set high_dbu [to_dbu $high]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $y0] || [$box yMin] >= [to_dbu $y1]} continue
    if {[$box xMax] <= $low_dbu || [$box xMin] >= $high_dbu} continue
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($low_dbu - $origin_x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
    }
    set east_x [expr {$origin_x + (($high_dbu - $origin_x + $width - 1) / $width) * $width}]
    set east_sites [expr {($end - $east_x) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
    }
  }
}

# Span of the north pins of a port group
proc pin_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [microns [$box xCenter]]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [list $low $high]
}

lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_32x46] tag_width tag_height
lassign [master_size fakeram7_64x28] base_width base_height
lassign [master_size fakeram7_64x256] buffer_width buffer_height

set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of fakeram_32x46]
set base_macros [macros_of fakeram7_64x28]
set buffer_macros [macros_of fakeram7_64x256]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 8 || [llength $base_macros] != 2 || [llength $buffer_macros] != 1} {
  error "expected 8 data, 8 tag, 2 base and 1 buffer macros"
}

# DATA MACRO ROW
# One row south of the middle, bank 0 west to bank 3 east. In each pair the
# west macro is mirrored so both pin edges face the bank channel.
set bank_width [expr {2.0 * $data_width + $bank_channel}]
set row_width [expr {4.0 * $bank_width + 3.0 * $bank_gap}]
set row_x [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2.0}]
set row_y [expr {$core_y0 + $south_band}]
set north_band [expr {$core_y1 - $row_y - $data_height}]
if {$north_band < $north_band_min} {
  error [format "north band %.1f um is under %.1f um" $north_band $north_band_min]
}
puts [format "BANDS south %.1f um, north %.1f um, west column %.1f um, east column %.1f um" \
  $south_band $north_band [expr {$row_x - $core_x0}] [expr {$core_x1 - $row_x - $row_width}]]

foreach bank {0 1 2 3} {
  set pair {}
  set tags {}
  foreach inst $data_macros {
    if {[bank_of $inst] == $bank} { lappend pair $inst }
  }
  foreach inst $tag_macros {
    if {[bank_of $inst] == $bank} { lappend tags $inst }
  }
  if {[llength $pair] != 2 || [llength $tags] != 2} {
    error "bank $bank has [llength $pair] data and [llength $tags] tag macros"
  }
  set bank_x [expr {$row_x + $bank * ($bank_width + $bank_gap)}]
  place [lindex $pair 0] $bank_x $row_y MY
  place [lindex $pair 1] [expr {$bank_x + $data_width + $bank_channel}] $row_y R0

  # Tag macros stacked at mid height in the channel, each facing its data macro
  set tag_x [expr {$bank_x + $data_width + ($bank_channel - $tag_width) / 2.0}]
  set tag_y [expr {$row_y + $data_height / 2.0 - $tag_height - $macro_halo}]
  place [lindex $tags 0] $tag_x $tag_y R0
  place [lindex $tags 1] $tag_x [expr {$tag_y + $tag_height + 2.0 * $macro_halo}] MY
}

# NORTH BAND
# Flush with the core's north edge. The write-back buffer sits under the W
# channel pins, flipped so that its read data pins are at the top, and the
# translator macros sit under the AR pins. All pins face west.
lassign [pin_span axi_wdata*] low high
set buffer_x [expr {min(max(($low + $high - $buffer_width) / 2.0, $core_x0 + 20.0), $core_x1 - $buffer_width)}]
place [lindex $buffer_macros 0] $buffer_x [expr {$core_y1 - $buffer_height}] MX

# Its pin edge gets a wider keep-out, or the cells in front of it block the
# escape of its pins. The rows are cut there, so taps and cells stay out.
lassign [box_of [lindex $buffer_macros 0]] x0 y0 x1 y1
cut_rows_at [expr {$x0 - $macro_halo - $buffer_pin_keepout}] [expr {$x0 - $macro_halo}] $y0 $y1

lassign [pin_span axi_ar*] low high
set base_x [expr {min(max(($low + $high - $base_width) / 2.0, $core_x0 + 20.0), $core_x1 - $base_width)}]
set base_y [expr {$core_y1 - $base_height}]
foreach inst $base_macros {
  place $inst $base_x $base_y R0
  set base_y [expr {$base_y - $base_height - 2.0 * $macro_halo}]
}

foreach inst [concat $data_macros $tag_macros $base_macros $buffer_macros] {
  $inst setPlacementStatus FIRM
}
