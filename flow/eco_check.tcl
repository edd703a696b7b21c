# ECO timing report

# Load the database with its extracted corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_ODB) 5_1_grt.sdc
source $::env(FLOW_DIR)/net_names.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/[file rootname $::env(ECO_CHECK_ODB)]_$corner.spef
}

# Print slack and electrical misses of each corner
foreach corner $::env(CORNERS) {
  puts [format "eco: %s: %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns)" \
    $::env(ECO_CHECK_LABEL) $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
puts [format "eco: %s: %d slew and %d capacitance misses" $::env(ECO_CHECK_LABEL) \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 3
