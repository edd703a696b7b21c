# Timing repair after the clock tree

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Release the delay cells for hold repair
unset_dont_use $::env(TECH_HOLD_CELLS)

repair_timing_helper
detailed_placement
check_placement -verbose
