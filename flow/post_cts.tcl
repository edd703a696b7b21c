# Timing repair after the clock tree

source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
global_connect
detailed_placement

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_registers.tcl

# Repair slew and load first, then timing with the delay cells released for hold
repair_design_helper
unset_dont_use $::env(TECH_HOLD_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
