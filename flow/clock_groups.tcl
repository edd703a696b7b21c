# Placed groups for clock drivers

# Split a list along the longer side of its locations until each group holds at most limit
# items and its locations span at most span um in width plus height (0: no bound). An item is
# an instance or a list whose first element is one. Parts are whole multiples of limit where
# possible, so groups stay full.
#
# A bound on the count alone let groups stretch along SRAM edges: in run route-5 the tree
# leaves with the slowest clock pins (374 ps at tt against 150) drove 16 registers over
# 140 x 440 um, and split clock gates 6 to 9 over up to 144 x 449 um.
namespace eval clock_groups {}

proc clock_groups::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_groups::split {items limit {span 0}} {
  if {[llength $items] < 2} { return [list $items] }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [centre [lindex $item 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wide [expr {$span > 0 && $width + $height > $span * $dbu}]
  if {[llength $items] <= $limit && !$wide} { return [list $items] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach item $items x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $item] }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set groups_needed [expr {([llength $sorted] + $limit - 1) / $limit}]
  set first [expr {(($groups_needed + 1) / 2) * $limit}]
  if {$first >= [llength $sorted]} { set first [expr {[llength $sorted] / 2}] }
  return [concat [split [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split [lrange $sorted $first end] $limit $span]]
}
