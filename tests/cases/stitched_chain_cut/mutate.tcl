# Cut scan chain

read_db $::env(ODB)
set block [ord::get_db_block]

# Disconnect the scan input of the thousandth scan flop
set count 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  incr count
  if {$count == 1000} {
    $iterm disconnect
    puts "mutate: scan input of [$inst getName] disconnected"
    break
  }
}
write_db $::env(OUT)
