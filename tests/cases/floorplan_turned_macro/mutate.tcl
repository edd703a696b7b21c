# Turned macro

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn u_band_lo by 90 degrees where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [string match *u_band_lo* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "mutate: [$inst getName] turned to R90"
  }
}
write_db $::env(OUT)
