# Macro placement and channel blockages

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [floorplan::plan [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]

proc to_dbu {value} {
  upvar dbu dbu
  return [expr {round($value * $dbu)}]
}

# Place each SRAM, found by master and instance name, and fix it
foreach macro [dict get $plan macros] {
  set inst [floorplan::find_macro $block [dict get $macro name] [dict get $macro master]]
  lassign [dict get $macro box] x1 y1 x2 y2
  $inst setOrient [dict get $macro orient]
  $inst setLocation [to_dbu $x1] [to_dbu $y1]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-12s %-4s at %.2f %.2f" [dict get $macro name] [dict get $macro orient] $x1 $y1]
}

# Keep the middle of each macro channel for routing; repair buffers may still go there
foreach box [dict get $plan routing_only] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}
puts "macros: [llength [dict get $plan routing_only]] soft blockages over channel middles"

