# Antenna repair after global routing

# Repair with a 30% ratio margin, because detailed routing lengthens some nets. One round only
# while the route overflows: each round reroutes the crowded channels for about ten minutes.
repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again, since the diodes changed some routes
write_guides $::env(RESULTS_DIR)/route.guide
