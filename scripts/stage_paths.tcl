# Worst setup path into each pixel pipeline stage

set odb $::env(ODB)
set tech $::env(TECH_DIR)

# Load the slow corner and the placed database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob -nocomplain $tech/sram/*.lib] { read_liberty $lib }
read_db $odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Report each stage of the six gain lanes
set stages {
  "1 horizontal interpolation" {u_apply.u_lane*.tile_gain_q*}
  "2 tile times IR gain" {u_apply.u_lane*.gain_hi_q* u_apply.u_lane*.gain_lo_q*}
  "3 total gain" {u_apply.u_lane*.total_gain_q*}
  "4 code times gain" {u_apply.u_lane*.code_hi_q* u_apply.u_lane*.code_lo_q*}
  "5 round, clamp, bypass" {u_apply.u_lane*.out_code_q*}
}
set failed 0
puts [format "%-28s %9s  %-44s %s" stage slack_ns startpoint endpoint]
foreach {stage patterns} $stages {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $patterns] -filter "name == D"]
  if {[llength $pins] == 0} {
    puts "stage_paths: no registers for stage $stage ($patterns)"
    incr failed
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts "stage_paths: no timed path into stage $stage"
    incr failed
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-28s %9.3f  %-44s %s" $stage $slack $start $endpoint]
  if {[info exists ::env(VERBOSE)]} {
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3
  }
}
if {$failed} {
  puts "stage_paths: $failed stages could not be reported"
  exit 1
}
