# Timing repair after the clock tree

# PCLK_TREE=own: the flow builds the pclk tree itself (the tree builder built ring_clk only)
if {[env_var_equals PCLK_TREE own]} {
  source $::env(FLOW_DIR)/pclk_tree.tcl
}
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
# The branch aims at the smaller of the tree's mean and this limit: the specification's 2 ns
# less a step with the tree builder's tree, whose mean is far above it; with the flow's own
# tree, whose mean is lower, the mean itself within 2.7 ns, so that signoff's port skew holds
pixel_branch_pad [expr {[env_var_equals PCLK_TREE own] ? 2.7e-9 : 1.9e-9}]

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
