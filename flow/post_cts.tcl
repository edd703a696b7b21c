# Timing repair after the clock tree

source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
source $::env(FLOW_DIR)/pixel_clock.tcl
global_connect
detailed_placement

# Buffer clock wires that the moves above left long; route-1 had one slow upper-level net
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
pixel_branch_pad 1.9e-9

# Repair slew and load first, then timing with the delay cells released for hold
repair_design_helper
if {[env_var_equals STAGE_MARGINS 1]} {
  source $::env(FLOW_DIR)/stage_margins.tcl
  set ::env(SETUP_SLACK_MARGIN) $stage_margin(cts)
  puts "post_cts: setup margin $::env(SETUP_SLACK_MARGIN) ns (STAGE_MARGINS)"
}
unset_dont_use $::env(TECH_HOLD_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
