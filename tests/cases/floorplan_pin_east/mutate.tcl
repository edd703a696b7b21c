# Pixel pin on the east edge

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move pix_in_data[0] to the east edge at the same height
set bterm [$block findBTerm {pix_in_data[0]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
  $moved setPlacementStatus PLACED
}
puts "mutate: pix_in_data\[0\] moved to the east edge"
write_db $::env(OUT)
