# Timing ECO on the routed database
#
# Reads the routed and filled database, extracts it with OpenRCX, and repairs what setup and
# hold misses remain at both corners. Only the cells that the repair adds, resizes or moves
# and the nets on their pins are routed again; the rest of the routing stays. With nothing to
# repair, the database is written unchanged. Run through ORFS ('make run') by flow/flow.mk.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/padding.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
# The delay cells, don't-use until the clock tree, serve hold repair as after the tree
if {[env_var_exists_and_non_empty TECH_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(TECH_HOLD_CELLS)]
}

set block [ord::get_db_block]
# Margins over the extracted slack, for the difference to the sign-off run's own extraction
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set spef $::env(OBJECTS_DIR)/5_4_eco.spef

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold slack and setup TNS over both corners, in ns
proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "eco: %s: setup worst %.3f ns, TNS %.3f ns, hold worst %.3f ns" $label $setup $tns $hold]
  return [list $setup $hold]
}

define_process_corner -ext_model_index 0 X
eco_extract $spef
lassign [eco_slacks "routed"] setup hold

# The repair is off unless ECO_REPAIR is 1. On comp_engine its detailed route did not end:
# each round unrouted the nets that the router reported as slanted (DRT-1010) and the next
# round reported others, 107 to 1 and then 58 after the antenna repair, over ten rounds
# (runs/route-1.rst). Until that is solved the stage reports the extracted slack and passes
# the routed database on unchanged.
set repair [expr {[env_var_exists_and_non_empty ECO_REPAIR] ? $::env(ECO_REPAIR) : 0}]
if {!$repair || ($setup >= $setup_margin && $hold >= $hold_margin)} {
  puts [expr {$repair ? "eco: nothing to repair" : "eco: repair off (ECO_REPAIR), database unchanged"}]
  # A copy of the file: extraction drops the router's patches from the loaded database
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Note each instance's place, orientation and master, to find what the repair changes
proc eco_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}

remove_fillers
global_route -start_incremental
# Buffer removal crashed here (SIGSEGV in UnbufferMove over extracted parasitics)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Unroute every net on an added, moved or resized instance
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set unrouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $changed instances added, moved or resized; $unrouted nets unrouted"


global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
# The detailed router reports some routed nets as slanted (DRT-1010, a known false report on
# wires with vias) and stops; unroute the nets that it names and route again
proc eco_detailed_route {block route_args} {
  for {set round 1} {$round <= 10} {incr round} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::redirectStringEnd]
    puts $log
    if {!$failed} return
    set names {}
    foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $log] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {$names eq {}} { error "eco: detailed routing failed: $message" }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: round $round: [llength $names] nets unrouted for DRT-1010, routing again"
  }
  error "eco: detailed routing still fails after ten rounds"
}
eco_detailed_route $block $route_args
if {[repair_antennas]} { eco_detailed_route $block $route_args }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} { error "eco: the design has unrouted nets" }
# Write before extracting, which drops the router's patches from the database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb.tmp
eco_extract $spef
eco_slacks "after the repair"
file rename -force $::env(RESULTS_DIR)/5_route.odb.tmp $::env(RESULTS_DIR)/5_route.odb
