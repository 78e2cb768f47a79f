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
