# Port register clock arrival

# The pixel port registers sit by the west edge, near the clock pin, so the tree reaches them
# early. Port budgets count from the mean arrival, and the specification holds these registers
# within 300 ps of it: move each early group behind one more buffer on its leaf net.
set early_limit 0.15e-9
set delay_buffer sky130_fd_sc_hd__clkbuf_4

proc port_register_clock_pins {} {
  set pins {}
  foreach pin [get_fanout -from [get_ports {pix_in_*}] -endpoints_only -flat] { lappend pins $pin }
  foreach pin [get_fanin -to [get_ports {pix_out_*}] -startpoints_only -flat] { lappend pins $pin }
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

for {set round 1} {$round <= 2} {incr round} {
  set latencies [dict get [::clock_arrival::latencies] pclk]
  set total 0.0
  dict for {pin corners} $latencies { set total [expr {$total + [dict get $corners slow]}] }
  set mean [expr {$total / [dict size $latencies]}]

  # Group the early port registers by the leaf net that clocks them
  set groups {}
  set count 0
  foreach pin [port_register_clock_pins] {
    set latency [dict get $latencies $pin slow]
    if {$latency >= $mean - $early_limit} continue
    dict lappend groups [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
    incr count
  }
  puts [format "port_registers: round %d, pclk mean %.3f ns, %d port registers early by over %.0f ps" \
    $round [expr {$mean * 1e9}] $count [expr {$early_limit * 1e12}]]
  if {$count == 0} break

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_buffer]
  set index 0
  dict for {net iterms} $groups {
    set name "port_clock_delay_${round}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed

    # Place the buffer among the registers it clocks
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delayed
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
