# Instance boxes of a database for the layout picture

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "layout_boxes: no design loaded"
  exit 1
}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Write the die and core outlines
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]"

# Write one line for each placed instance, with its unit
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
  if {$kind in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  set box [$inst getBBox]
  puts $out "$kind $unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
  incr count
}

# Write the placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage - [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
puts "layout_boxes: wrote $count instances to $::env(BOXES)"
