# pclk tree of the flow's own (PCLK_TREE=own, the default)

# The tree builder's pclk tree is a binary tree of clkbuf_16 with delay cells for balancing:
# eleven buffer levels from the pin, 4.45 ns of mean insertion delay at ss in run route-3, so
# that the pixel port registers, which the output budget holds near 2 ns, sit 2.9 ns before the
# mean of the clock's registers (runs/cts-2.rst). This builds a shallower tree of inverters:
# leaf clkinv_8 of at most pclk_leaf_size sinks, levels of clkinv_16 with at most
# pclk_tree_fanout loads each above them, and a root at the centre. Groups are made by
# splitting along the longer side of their locations, so each group is compact.
#
# Every branch of the upper levels gets a clkinv_16 of its own beside its driver, so that a
# driver sees only its repeaters' inputs and each repeater drives one branch's wire. In run
# route-3b, without them, the root's clkbuf_16 drove 0.61 pF (0.98 ns at ss, 0.91 ns slew) and
# the level below it 0.38 to 0.47 pF (0.75 ns). Every sink lies the same number of levels below
# the root, so each repeated level adds one inversion to every path; the root is a clkinv_16
# when that leaves an odd number, and is left out when the pin buffer can drive the top
# repeaters itself. At ss a clkinv_16 takes about 0.25 ns into 0.2 pF, a clkbuf_16 0.48 ns.
# The trials of runs/cts-3.rst set the defaults: fanout 6, upper levels from the second. With
# leaves bounded to 150 um (width plus height), the trials of runs/cts-4.rst took fanout 8, which
# keeps three levels above the 378 leaves of route-5's placement (fanout 6 needed four, and the
# mean rose 0.12 ns).
# The tree builder builds ring_clk only (flow/cts.mk).
#
# Sinks: every pin on the pclk net before the tree is built, that is the clock gates' CLK pins
# (each gate drives at most 8 registers, clock_gates.tcl) and the free registers' CLK pins.
# The SRAM clock pins were set aside by cts.tcl and are hung on the tree by sram_clock.tcl.

# PCLK_LEAF_SIZE, PCLK_LEAF_SPAN, PCLK_TREE_FANOUT and PCLK_REPEAT_FROM override the defaults
# (trials). A leaf's sinks span at most PCLK_LEAF_SPAN um in width plus height (clock_groups.tcl).
proc pclk_tree_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set pclk_leaf_size [pclk_tree_setting PCLK_LEAF_SIZE 16]
set pclk_leaf_span [pclk_tree_setting PCLK_LEAF_SPAN 150]
set pclk_tree_fanout [pclk_tree_setting PCLK_TREE_FANOUT 8]
set pclk_repeat_from [pclk_tree_setting PCLK_REPEAT_FROM 2]
source $::env(FLOW_DIR)/clock_groups.tcl
set block [ord::get_db_block]
set pclk_net [$block findNet pclk]
if {$pclk_net eq "NULL"} { error "pclk_tree: no net pclk" }
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set level_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set root_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Make one driver for a group of input pins, at the group's centroid
proc pclk_tree_driver {block master name pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [clock_groups::centre [$pin getInst]] x y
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
set level_drivers {}
foreach group [clock_groups::split $sinks $pclk_leaf_size $pclk_leaf_span] {
  set pins [lmap item $group { lindex $item 1 }]
  set driver [pclk_tree_driver $block $leaf_master "pclk_tree_l0_$index" $pins]
  lappend current [list $driver [$driver findITerm A]]
  incr index
}
set counts [list [llength $current]]
lappend level_drivers [lmap item $current { lindex $item 0 }]

# Inverter levels until one group is left
while {[llength $current] > $pclk_tree_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [clock_groups::split $current $pclk_tree_fanout] {
    set pins [lmap item $group { lindex $item 1 }]
    set driver [pclk_tree_driver $block $level_master "pclk_tree_l${level}_$index" $pins]
    lappend next [list $driver [$driver findITerm A]]
    incr index
  }
  set current $next
  lappend counts [llength $current]
  lappend level_drivers [lmap item $current { lindex $item 0 }]
}

# The root, a clkbuf_16 until the repeaters are counted
set pins [lmap item $current { lindex $item 1 }]
set pclk_root [pclk_tree_driver $block $root_buffer_master pclk_tree_root $pins]
[$pclk_root findITerm A] connect $pclk_net
lappend level_drivers [list $pclk_root]
set inverters [expr {$level + 1}]

# Loads of a tree driver
proc pclk_tree_loads {driver} {
  set output [$driver findITerm Y]
  if {$output eq "NULL"} { set output [$driver findITerm X] }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Wire a driver reaches: the sum of its loads' distances, in um
proc pclk_tree_star_length {driver} {
  lassign [clock_groups::centre $driver] x0 y0
  set total 0
  foreach load [pclk_tree_loads $driver] {
    lassign [clock_groups::centre [$load getInst]] x y
    incr total [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  return [expr {double($total) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Give each load of a driver a repeater of its own, beside the driver
proc pclk_tree_repeat {block master driver tag} {
  set output [$driver findITerm Y]
  if {$output eq "NULL"} { set output [$driver findITerm X] }
  set net [$output getNet]
  set location [$driver getLocation]
  set index 0
  foreach load [pclk_tree_loads $driver] {
    set name "${tag}_$index"
    set repeater [odb::dbInst_create $block $master $name]
    set repeated [odb::dbNet_create $block $name]
    $repeated setSigType CLOCK
    $load disconnect
    $load connect $repeated
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
    incr index
  }
}

# Repeat every level from pclk_repeat_from up to the root
set repeated {}
for {set top [expr {[llength $level_drivers] - 1}]} {$top >= $pclk_repeat_from} {incr top -1} {
  set drivers [lindex $level_drivers $top]
  set longest [tcl::mathfunc::max {*}[lmap driver $drivers { pclk_tree_star_length $driver }]]
  set index 0
  foreach driver $drivers {
    pclk_tree_repeat $block $level_master $driver "pclk_tree_r${top}_$index"
    incr index
  }
  lappend repeated [format "level %d (longest %.0f um)" $top $longest]
  incr inverters
}

# An even number of inversions to every sink. With an odd number below it, the root becomes a
# clkinv_16. With an even number and repeaters beside it, the root's clkbuf_16 is only a second
# buffer behind the pin buffer (0.44 ns at ss into 0.13 pF): it is left out and the pin buffer
# drives the repeaters.
set loads [pclk_tree_loads $pclk_root]
set root_net [[$pclk_root findITerm X] getNet]
if {$inverters % 2} {
  odb::dbInst_destroy $pclk_root
  odb::dbNet_destroy $root_net
  set pclk_root [pclk_tree_driver $block $level_master pclk_tree_root $loads]
  [$pclk_root findITerm A] connect $pclk_net
  incr inverters
  set root_name [[$pclk_root getMaster] getName]
} elseif {[llength $repeated] > 0} {
  odb::dbInst_destroy $pclk_root
  odb::dbNet_destroy $root_net
  foreach load $loads { $load connect $pclk_net }
  set root_name none
} else {
  set root_name [[$pclk_root getMaster] getName]
}
if {$inverters % 2} { error "pclk_tree: odd number of inversions ($inverters)" }

global_connect
detailed_placement
puts "pclk_tree: [llength $sinks] sinks, cells per level from the leaves [join $counts {, }], root $root_name, repeated [expr {[llength $repeated] ? [join $repeated {, }] : {none}}], $inverters inversions"
