# pclk tree of the flow's own (PCLK_TREE=own)

# The tree builder's pclk tree is a binary tree of clkbuf_16 with delay cells for balancing:
# eleven buffer levels from the pin, 4.68 ns of insertion delay at ss on the release run, so
# that the pixel port registers, which the output budget holds near 2 ns, sit 3.3 ns before the
# mean of the clock's registers. This builds a shallower tree: leaf inverters of at most
# leaf_size sinks, levels of inverters with at most tree_fanout loads each above them, and one
# root cell at the centre, a clkbuf_16 or an inverter so that every sink sees an even number
# of inversions. At ss a clkinv_16 takes about 0.25 ns into 0.2 pF, where a clkbuf_16 takes
# 0.48 ns. The tree builder then builds ring_clk only (flow/cts.mk). Groups are made by
# splitting along the longer side of their locations, so each group is compact.
#
# Sinks: every pin on the pclk net before the tree is built, that is the clock gates' CLK pins
# (each gate drives at most 16 registers, clock_gates.tcl) and the free registers' CLK pins.
# The SRAM clock pins were set aside by cts.tcl and are hung on the tree by sram_clock.tcl.

set pclk_leaf_size 16
set pclk_tree_fanout 4
set block [ord::get_db_block]
set pclk_net [$block findNet pclk]
if {$pclk_net eq "NULL"} { error "pclk_tree: no net pclk" }
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set level_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set root_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Location of an instance's centre
proc pclk_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items ({inst payload} pairs) along the longer side until each group holds at most limit
proc pclk_tree_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [pclk_tree_centre [lindex $item 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap item $items { list [lindex [pclk_tree_centre [lindex $item 0]] $axis] $item }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  # Split into parts that are whole multiples of limit where possible, so groups stay full
  set groups_needed [expr {([llength $sorted] + $limit - 1) / $limit}]
  set first [expr {(($groups_needed + 1) / 2) * $limit}]
  if {$first >= [llength $sorted]} { set first [expr {[llength $sorted] / 2}] }
  return [concat [pclk_tree_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [pclk_tree_groups [lrange $sorted $first end] $limit]]
}

# Make one driver for a group of input pins, at the group's centroid
proc pclk_tree_driver {block master name pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pclk_tree_centre [$pin getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set driver [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  set output [$driver findITerm Y]
  if {$output eq "NULL"} { set output [$driver findITerm X] }
  $output connect $net
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  $driver setLocation [expr {$sum_x / [llength $pins] - $width / 2}] [expr {$sum_y / [llength $pins] - $height / 2}]
  $driver setPlacementStatus PLACED
  return $driver
}

# Sinks on the pclk net
set sinks {}
foreach iterm [$pclk_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend sinks [list [$iterm getInst] $iterm] }
}
if {[llength $sinks] == 0} { error "pclk_tree: pclk has no sinks" }

# Leaf inverters
set level 0
set current {}
set index 0
foreach group [pclk_tree_groups $sinks $pclk_leaf_size] {
  set pins [lmap item $group { lindex $item 1 }]
  set driver [pclk_tree_driver $block $leaf_master "pclk_tree_l0_$index" $pins]
  lappend current [list $driver [$driver findITerm A]]
  incr index
}
set counts [list [llength $current]]

# Inverter levels until one group is left
while {[llength $current] > $pclk_tree_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [pclk_tree_groups $current $pclk_tree_fanout] {
    set pins [lmap item $group { lindex $item 1 }]
    set driver [pclk_tree_driver $block $level_master "pclk_tree_l${level}_$index" $pins]
    lappend next [list $driver [$driver findITerm A]]
    incr index
  }
  set current $next
  lappend counts [llength $current]
}

# The root: an inverter if the levels below are odd in number, else a buffer
set inverters [expr {$level + 1}]
set root_master [expr {$inverters % 2 ? $level_master : $root_buffer_master}]
set pins [lmap item $current { lindex $item 1 }]
set pclk_root [pclk_tree_driver $block $root_master pclk_tree_root $pins]
[$pclk_root findITerm A] connect $pclk_net
if {$root_master eq $level_master} { incr inverters }
if {$inverters % 2} { error "pclk_tree: odd number of inversions ($inverters)" }

global_connect
detailed_placement
puts "pclk_tree: [llength $sinks] sinks, cells per level from the leaves [join $counts {, }], root [[$pclk_root getMaster] getName], $inverters inversions"
