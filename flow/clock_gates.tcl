# Clock gate split

# A gate that clocks hundreds of registers needs a deep subtree of its own, which leaves its
# registers late against the ungated ones and the gate's clock pin early against the logic
# that drives its enable. Split each gate into copies that share its enable and test enable,
# one for each placed group of at most gate_group_size registers, so that every gated
# register sits one cell below the gate's clock pin.
# With the flow's own pclk tree (PCLK_TREE=own) a gate drives its registers without a subtree,
# at most 8 of them. In run route-6a every one of the 352 clock pins over 150 ps at tt hung on
# one of 44 gates with 8 registers (up to 186 ps); groups of 6 took the pins over 0.20 ns at ss
# by estimate from 1,216 to 175, but run route-7 with them overflowed in global routing
# (runs/cts-4.rst), so 8 stays the default and PCLK_GATE_GROUP=6 is a setting to try again
set gate_group_size [expr {[info exists ::env(PCLK_GATE_GROUP)] ? $::env(PCLK_GATE_GROUP) : [info exists ::env(PCLK_TREE)] && $::env(PCLK_TREE) eq "own" ? 8 : 16}]
# A group's registers span at most PCLK_GATE_SPAN um in width plus height (clock_groups.tcl)
set gate_group_span [expr {[info exists ::env(PCLK_GATE_SPAN)] ? $::env(PCLK_GATE_SPAN) : 150}]
source $::env(FLOW_DIR)/clock_groups.tcl
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Centre of a group of instances
proc group_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set split 0
set added 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} continue

  set sink_of {}
  foreach iterm $sinks { dict set sink_of [$iterm getInst] $iterm }
  set insts [dict keys $sink_of]
  set groups [clock_groups::split $insts $gate_group_size $gate_group_span]
  if {[llength $groups] == 1} continue
  set name [$gate getName]

  # Keep the first group on the original gate, upsized and moved to that group's centre;
  # give every other group a copy. Left where placement put it, near the centre of all its
  # registers, a gate sat up to 1 mm from its own group (run route-3b: 1.15 ns at ss into 0.26 pF).
  $gate swapMaster $gate_master
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "${name}_split_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net

    # Move the group's clock pins and place the copy at the group's centre
    foreach inst $group {
      set iterm [dict get $sink_of $inst]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    incr added
  }
  incr split
}
puts "clock_gates: $split gates split into $added more copies of at most $gate_group_size registers within $gate_group_span um each"

# A buffer below each gate whose registers' load is heavy
# sdlclkp_4 is the strongest gate cell. On route-6a's final layout at tt, gates of 8 registers
# whose groups spanned 124 to 144 um (width plus height) carried 28 to 41 fF of wire, 46 to
# 60 fF in all, and gave 151 to 186 ps at the registers' clock pins against 150 ps. Smaller
# groups cost a tree sink and an enable branch per copy: gates of 6 overflowed global routing
# (run route-7), a 100 um bound raised the pclk mean 0.17 ns (trial gs100, runs/cts-4.rst).
# A clkbuf_8 at the group's centre drives such a group instead, and the gate drives the buffer
# alone. The load is estimated as 2.3 fF per register and PCLK_GATE_WIRE_FF fF of wire per um of
# span; groups over PCLK_GATE_LOAD_FF, 40 fF by default, get the buffer (0: none). Run route-11
# routed so, and its clock pins passed sign-off's slew limit at every corner (runs/route-11.rst).
set gate_load_limit [expr {[info exists ::env(PCLK_GATE_LOAD_FF)] ? $::env(PCLK_GATE_LOAD_FF) : 40}]
set gate_wire_ff [expr {[info exists ::env(PCLK_GATE_WIRE_FF)] ? $::env(PCLK_GATE_WIRE_FF) : 0.28}]
set drive_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
if {$gate_load_limit > 0} {
  foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      lassign [clock_groups::centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set load [expr {2.3 * [llength $sinks] + $gate_wire_ff * $span}]
    if {$load <= $gate_load_limit} continue
    set name [$gate getName]
    set drive [odb::dbInst_create $block $drive_master "${name}_drive"]
    set net [odb::dbNet_create $block "[$gated_net getName]_drive"]
    $net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$drive findITerm A] connect $gated_net
    [$drive findITerm X] connect $net
    $drive setLocation {*}[group_centre [lmap iterm $sinks { $iterm getInst }]]
    $drive setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
detailed_placement
puts "clock_gates: $buffered gates drive their registers through a clkbuf_8 (estimated load over $gate_load_limit fF)"
