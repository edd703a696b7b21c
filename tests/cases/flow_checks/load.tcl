# Load a floorplan for the flow checks

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(TECH_DIR)/sram/*.lib] { read_liberty $lib }
read_db $::env(ODB)

# Break the floorplan as the case asks
switch $::env(CASE) {
  clean {}
  turned_macro {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  unmatched_name {}
  default { error "unknown case $::env(CASE)" }
}
source $::env(FLOW_DIR)/checks.tcl
