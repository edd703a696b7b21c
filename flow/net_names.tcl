# Net names apart from instance names
#
# The clock-pin and port-register hooks of the clock tree name some new nets after their
# buffers. A Verilog netlist can't hold a wire and a cell of one name, and the sign-off
# command's netlist reader stops on it, so such a net takes a '_net' suffix before the final
# database, netlist and SPEF are written. Sourced as PRE_FINAL_REPORT_TCL.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    incr suffix
    set new "${name}_net$suffix"
  }
  $net rename $new
  incr renamed
}
puts "net_names: $renamed nets renamed apart from instances"
