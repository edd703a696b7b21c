# Scan chain stitching by location

source $::env(FLOW_DIR)/patterns.tcl

set block [ord::get_db_block]
set band [expr {20 * [$block getDbUnitsPerMicron]}]

# Chains 0 to 6 on pclk, chain 7 on ring_clk
set ::scan_out_buffer sky130_fd_sc_hd__buf_4
set chain_plan {pclk {0 1 2 3 4 5 6} ring_clk {7}}

proc port_side_net {block port into} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "stitch: no port $port" }
  set net [$bterm getNet]
  # Follow a port buffer from buffer_ports to the net beyond it
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *buf* [$master getName]] && [llength [$net getITerms]] == 1} {
      foreach other [[$iterm getInst] getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND} || $other eq $iterm} continue
        if {$into eq "input" && [$other isOutputSignal]} { return [list [$other getNet] {}] }
        if {$into eq "output" && [$other isInputSignal]} { return [list [$other getNet] $other] }
      }
    }
  }
  return [list $net {}]
}

proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[name_matches $::sync_first_stage_pattern $name] || [name_matches $::reset_sync_first_stage_pattern $name]}]
}

# Sort a domain's scan flops along rows of 20 um, alternating direction
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

dict for {clock chains} $chain_plan {
  set flops {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
  }
  set falling 0
  foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm SCD] ne "NULL"} { incr falling }
  }
  if {$falling > 0} {
    error "stitch: $falling falling-edge flops on $clock; mixed edges in a chain are not handled"
  }
  set ordered [serpentine $flops $band]
  set count [llength $chains]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]

  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # Never end a chain on a synchronizer's first stage: swap in the nearest other flop
    set end [expr {[llength $members] - 1}]
    set position $end
    while {$position >= 0 && [first_stage [lindex $members $position]]} { incr position -1 }
    if {$position < 0} {
      error "stitch: chain $chain holds only synchronizer first stages"
    }
    if {$position != $end} {
      set keep [lindex $members $position]
      set members [lreplace $members $position $position [lindex $members $end]]
      set members [lreplace $members $end $end $keep]
    }

    # Connect scan_in, each flop's Q to the next scan input, and the last Q to scan_out
    lassign [port_side_net $block "scan_in\[$chain\]" input] net -
    # Give an unbuffered scan input a buffer of its own: buffer_ports skips an input that drives
    # nothing, as every scan input does before stitching. Run route-3 left scan_in[0] without
    # one; in the release run a repair buffer had stood there by chance.
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$net eq [$in_bterm getNet]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_in_buffer_$chain"]
      set chain_net [odb::dbNet_create $block "scan_in_chain_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $chain_net
      set core [$block getCoreArea]
      set pin [lindex [[lindex [$in_bterm getBPins] 0] getBoxes] 0]
      set width [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $chain_net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[string map {. _ / _ [ _ ] _ $ _} [$inst getName]]"]
        [$inst findITerm Q] connect $net
      }
    }
    lassign [port_side_net $block "scan_out\[$chain\]" output] out_net buffer_input
    if {$buffer_input ne {}} {
      $buffer_input disconnect
      $buffer_input connect $net
    } else {
      # Give the port a buffer of its own: the last flop's Q may also drive logic, and the
      # port buffers were placed before the chain existed
      foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} { odb::dbNet_destroy $out_net }
      set core [$block getCoreArea]
      set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [$core yMin]
      $buffer setPlacementStatus PLACED
    }
    puts "stitch: chain $chain on $clock, [llength $members] flops, ends at [[lindex $members end] getName]"
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match *conb* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
