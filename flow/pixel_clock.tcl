# Pixel port clock branch

# The pixel ports are timed from the pclk pin, so the insertion delay to their registers comes
# out of the output budget. Take the pixel port registers off the built tree and hang them on a
# short branch of their own from the pclk port net, beside the pin buffer: one clkbuf_16 among
# them and one leaf cell for each placed group, a clkbuf_8 for free registers or a copy of the
# register's clock gate. Fed from the pin buffer's output instead, the branch shared the slow
# edge of the wire to the tree's root and reached its registers 2.4 ns after the pin at ss.
set block [ord::get_db_block]
set group_size 16
# A gate copy drives at most 8: in run route-3b a copy with 15 registers gave them a 0.58 ns
# clock slew at ss and a clock-to-output of 1.34 ns on the pixel outputs
set gate_group_size 8
# and a group spans at most 150 um in width plus height (clock_groups.tcl): in run route-5 a
# copy of 7 over 41 x 310 um gave 242 ps of clock-pin slew at tt
set group_span 150
source $::env(FLOW_DIR)/clock_groups.tcl
set branch_root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set pin_net [[$block findBTerm pclk] getNet]
if {[$block findInst pclk_pin_buffer] eq "NULL"} { error "pixel_clock: no pclk_pin_buffer; clock_pins.tcl must run first" }

# Find the registers behind and in front of the pixel ports
# (an output register is one that drives a pixel output, whatever else it captures)
set registers {}
set output_registers {}
foreach {side pins} [list input [get_fanout -from [get_ports {pix_in_*}] -endpoints_only -flat] \
  output [get_fanin -to [get_ports {pix_out_*}] -startpoints_only -flat]] {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set registers [$inst getName] $inst
    if {$side eq "output"} { dict set output_registers [$inst getName] 1 }
  }
}
if {[dict size $registers] == 0} { error "pixel_clock: no pixel port registers found" }

# Note the clock gate above each register, through the tree's buffers
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Sort the registers by side, and by the enable and test enable of their gate, free ones apart
set classes {}
set old_nets {}
dict for {name inst} $registers {
  set side [expr {[dict exists $output_registers $name] ? "output" : "input"}]
  set gate [clock_gate_above [$inst findITerm CLK]]
  if {$gate eq ""} {
    dict lappend classes [list $side free] $inst
  } else {
    set key [list [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]]
    dict lappend classes [list $side $key] $inst
  }
  dict set old_nets [[[$inst findITerm CLK] getNet] getName] 1
}

# Place the branch root among the registers, on the pin buffer's net
set branch_root [odb::dbInst_create $block $branch_root_master pclk_port_root]
set branch_net [odb::dbNet_create $block pclk_port_root]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $pin_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation {*}[centroid [dict values $registers]]
$branch_root setPlacementStatus PLACED

# Give each placed group its leaf buffer or gate copy
set leaves 0
set input_leaves {}
dict for {class insts} $classes {
  lassign $class side key
  foreach group [clock_groups::split $insts [expr {$key eq "free" ? $group_size : $gate_group_size}] $group_span] {
    set name "pclk_port_leaf_$leaves"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {$key eq "free"} {
      set leaf [odb::dbInst_create $block $leaf_master $name]
      [$leaf findITerm A] connect $branch_net
      [$leaf findITerm X] connect $net
    } else {
      lassign $key enable test_enable
      set leaf [odb::dbInst_create $block $gate_master $name]
      [$leaf findITerm CLK] connect $branch_net
      [$leaf findITerm GATE] connect $enable
      [$leaf findITerm SCE] connect $test_enable
      [$leaf findITerm GCLK] connect $net
    }
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $leaf setLocation {*}[centroid $group]
    $leaf setPlacementStatus PLACED
    if {$side eq "input"} { lappend input_leaves $leaf }
    incr leaves
  }
}

# The input registers' leaves hang one clkbuf_16 below the root, one for each placed group of at
# most six, and the output registers' leaves on the root itself. Sign-off holds every pixel port
# register within 0.5 ns of the pclk mean, and the pixel outputs must meet setup from the pclk
# pin, so the output registers want the early side of that window, while the input registers,
# whose paths start at the pin with most of the period, can sit anywhere in it. In run route-5,
# with every leaf on the root, the input registers came 0.43 to 0.49 ns before the mean and
# held the branch at the window's early edge, and the output registers 0.21 to 0.45 ns before
# it, with 0.186 ns of output setup missing.
set repeaters 0
foreach group [clock_groups::split $input_leaves 6] {
  if {[llength $group] == 0} continue
  set name "pclk_port_branch_$repeaters"
  set repeater [odb::dbInst_create $block $branch_root_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $branch_net
  [$repeater findITerm X] connect $net
  foreach leaf $group {
    set input [$leaf findITerm [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    $input disconnect
    $input connect $net
  }
  $repeater setLocation {*}[centroid $group]
  $repeater setPlacementStatus PLACED
  incr repeaters
}

# Remove tree cells left without loads
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![string match *clkbuf* $master] && ![string match *dlclkp* $master] && ![string match *clkinv* $master]} continue
  set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set above [$input getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$above ne "NULL"} { lappend pending [$above getName] }
}
puts "pixel_clock: [dict size $registers] port registers on pclk_port_root, $repeaters repeaters, $leaves leaf cells, $removed tree cells removed"

# Delay the branch toward the tree's mean arrival, as far as the output budget allows
# Called once the constraints are read against the tree. Each step puts one more clkbuf_16
# ahead of the branch root and is taken back if the latest pixel port register then passes
# the limit. Signoff holds port registers near the mean of every pclk register, and the
# specification holds the output registers at or under 2 ns at ss, so the branch aims at the
# smaller of the two.
proc pixel_branch_pad {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set root [$block findInst pclk_port_root]
  for {set step 0} {$step < 8} {incr step} {
    set latencies [dict get [::clock_arrival::latencies] pclk]
    set total 0.0
    set latest 0.0
    set branch {}
    dict for {pin corners} $latencies {
      set slow [dict get $corners slow]
      set total [expr {$total + $slow}]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[string match pclk_port_leaf_* [$net getName]]} { set latest [expr {max($latest, $slow)}] }
    }
    set mean [expr {$total / [dict size $latencies]}]
    set target [expr {min($limit, $mean)}]
    puts [format "pixel_clock: step %d, branch latest %.3f ns, pclk mean %.3f ns, target %.3f ns" \
      $step [expr {$latest * 1e9}] [expr {$mean * 1e9}] [expr {$target * 1e9}]]
    if {$latest > $target && $step > 0} {
      # Take the last stage back
      set stage [$block findInst pclk_port_delay_[expr {$step - 1}]]
      set input_net [[$stage findITerm A] getNet]
      set output_net [[$stage findITerm X] getNet]
      [$root findITerm A] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output_net
      [$root findITerm A] connect $input_net
      estimate_parasitics -placement
      puts "pixel_clock: stage [expr {$step - 1}] taken back"
      return
    }
    if {$latest > $target} return

    # Put one more stage ahead of the branch root
    set input_net [[$root findITerm A] getNet]
    set stage [odb::dbInst_create $block $master pclk_port_delay_$step]
    set net [odb::dbNet_create $block pclk_port_delay_$step]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$stage findITerm A] connect $input_net
    [$stage findITerm X] connect $net
    [$root findITerm A] connect $net
    $stage setLocation {*}[$root getLocation]
    $stage setPlacementStatus PLACED
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
