# Pin placement

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [floorplan::plan [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Order the pixel pins from south to north, each lane's inputs beside its outputs
set pixel_pins {}
for {set lane 0} {$lane < 6} {incr lane} {
  set low [expr {10 * $lane}]
  set high [expr {$low + 9}]
  if {$lane == 3} {
    lappend pixel_pins pix_in_valid pix_in_sof pix_in_eol pclk pix_rst_n pix_out_valid pix_out_sof pix_out_eol
  }
  lappend pixel_pins {*}[bus_bits pix_in_data $low $high] {*}[bus_bits pix_out_data $low $high]
}

# Ring and scan pins from west to east
set corner_pins [concat ring_in_valid [bus_bits ring_in_data 0 7] ring_clk ring_rst_n ring_out_valid \
  [bus_bits ring_out_data 0 7] scan_en test_mode [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]

# Spread a pin list over a band, on the layer's track grid
proc place_side {pins layer edge band pitch offset} {
  lassign $band low high
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    error "pins: $count pins do not fit on the $edge band $low to $high"
  }
  set index 0
  foreach pin $pins {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    if {$edge eq "west"} {
      place_pin -pin_name $pin -layer $layer -location [list 0 $position] -pin_size {0.3 2.0} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $position 0] -pin_size {0.3 2.0} -force_to_die_boundary
    }
    incr index
  }
}

place_side $pixel_pins met3 west [dict get $plan pixel_band] 0.68 0.34
place_side $corner_pins met2 south [dict get $plan corner_band] 0.46 0.23
puts "pins: [llength $pixel_pins] on the west edge beside row 3, [llength $corner_pins] in the south-west corner"
