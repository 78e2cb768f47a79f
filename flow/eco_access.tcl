# ACCESS POINTS OF KEPT WIRES
# The router works out the access points of every pin again in each session,
# and a kept wire that reaches a pin at a point that the new set lacks stops
# it with DRT-1231, on nets that the repair did not touch. Before the route,
# the preferred access point of every pin of a net that keeps its wire is
# read from the database, the access points are computed again, and every
# such net whose pin has lost its point loses its wire as well.
proc access_points {iterm} {
  return [lsort [lmap point [$iterm getPrefAccessPoints] {
    string cat [[$point getLayer] getName] " " [$point getPoint]
  }]]
}

set kept_points [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set kept_points $iterm [access_points $iterm]
  }
}
pin_access
set moved_points 0
set access_nets 0
dict for {iterm points} $kept_points {
  if {[access_points $iterm] eq $points} continue
  incr moved_points
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr access_nets
    puts "ECO ACCESS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from {$points} to {[access_points $iterm]}, [$net getName] routed again"
  }
}
puts "ECO ACCESS [dict size $kept_points] pins of kept wires, $moved_points with a new preferred access point, $access_nets more wires removed"

# KEPT WIRES ON A PIN AT A WORKER EDGE
# The router's first three passes work in boxes of 7 by 7 gcells, shifted
# by 0, 2 and 5 gcells, and keep the wires of unchanged nets in them. A kept
# wire with a vertex on a box edge inside one of its own pins makes the box
# beyond the edge take that pin, and the router stops with DRT-1231 when
# none of the pin's access points lies in that box. On final 11 the three
# stops of ECO round 1 were such vertices at gcell 154 and 161 (first pass)
# and 100 (third pass). Those nets lose their wires as well.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc on_box_edge {value gcell} {
  return [expr {$value % $gcell == 0 && ($value / $gcell) % 7 in {0 2 5}}]
}
set decoder [odb::dbWireDecoder]
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set edge_points {}
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[on_box_edge $x $gcell_x] || [on_box_edge $y $gcell_y]} {
        lappend edge_points [list $x $y]
      }
    }
  }
  set hit ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach point $edge_points {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set hit "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $x $y"
      }
    }
  }
  if {$hit ne ""} {
    odb::dbWire_destroy [$net getWire]
    incr edge_nets
    puts "ECO EDGE [$net getName] on $hit routed again"
  }
}
puts "ECO EDGE $edge_nets kept wires with a vertex on a box edge of the first three passes inside their own pin removed"
