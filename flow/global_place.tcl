# After global placement

source $::env(FLOW_DIR)/band_registers.tcl
source $::env(FLOW_DIR)/port_registers.tcl
if {$::env(SCAN_STITCH)} {
  source $::env(FLOW_DIR)/stitch.tcl
}
source $::env(FLOW_DIR)/checks.tcl
