# Clock pin buffers

# The clock ports are timed with a sky130_fd_sc_hd__buf_2 driver, which is slow into the long
# wire to the tree's root. A clkbuf_16 just inside each clock pin drives that wire instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach clock {pclk ring_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {max([$box yMin], [$core yMin])}]

  set port_net [$block findNet $clock]
  set buffer [odb::dbInst_create $block $buffer_master "${clock}_pin_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [odb::dbNet_create $block "${clock}_pin_buffer"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  puts "clock_pins: $clock drives [$buffer getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
