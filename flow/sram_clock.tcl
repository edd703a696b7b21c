# SRAM clock pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf buffers of a clock: buffers reached from the port without passing a clock
# gate, whose output drives register clock pins and no other buffer
proc leaf_buffers {block clock_net} {
  set leaves {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *__buf_* $master]} {
        set drives_buffer 1
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set drives_register 1
      }
    }
    if {$drives_register && !$drives_buffer && $net ne $clock_net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
      }
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the register tree
# A new buffer beside the pin shares its input with the nearest leaf buffer, so the macro
# sees the same number of tree levels as the registers around it.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set leaves [leaf_buffers $block [$block findNet pclk]]
if {[llength $leaves] == 0} { error "post_cts: no leaf buffers found on pclk" }
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  # Place the buffer just outside the macro edge that carries the pin
  set macro_box [$inst getBBox]
  set gap [expr {4 * $dbu}]
  set x $pin_x
  set y $pin_y
  if {$pin_y - [$macro_box yMin] < $gap} { set y [expr {[$macro_box yMin] - $gap}] }
  if {[$macro_box yMax] - $pin_y < $gap} { set y [expr {[$macro_box yMax] + $gap}] }
  if {$pin_x - [$macro_box xMin] < $gap} { set x [expr {[$macro_box xMin] - $gap}] }
  if {[$macro_box xMax] - $pin_x < $gap} { set x [expr {[$macro_box xMax] + $gap}] }

  # Beside a leaf inverter (PCLK_TREE=own) the leaf's input is the inverted clock: invert it again
  set name "sram_clock_buffer_$count"
  set master [expr {[string match *clkinv* [[$nearest getMaster] getName]] ? $inverter_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm [expr {$master eq $inverter_master ? "Y" : "X"}]] connect $net
  $iterm connect $net
  puts "post_cts: $inst_name/$pin_name on $name, fed beside [$nearest getName] ([expr {$best / $dbu}] um away)"
  incr count
}
