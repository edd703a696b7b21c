# Clock tree set-up

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

# Take the SRAM clock pins off pclk
# The tree builder gives macros a tree of their own, balanced apart from the registers.
# post_cts.tcl hangs each pin on the register tree instead, beside its nearest leaf buffer.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName] has no connected $name"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins set aside"
