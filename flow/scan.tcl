# Scan flop swap

source $::env(TECH_DIR)/tech.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# Drop the exceptions that name flop pins: a swapped flop's pins are new objects, and an
# exception left without its pins would cover every path. They are read again below.
set register_pins [all_registers -edge_triggered -data_pins]
unset_path_exceptions -to $register_pins -setup
unset_path_exceptions -to $register_pins -hold

# Replace every flop by its scan twin under the same name, scan enable on scan_en.
# The scan data input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::tech_scan_twins $master_name]} continue
  set twin [$db findMaster [dict get $::tech_scan_twins $master_name]]
  if {$twin eq "NULL"} {
    error "scan: no LEF master for [dict get $::tech_scan_twins $master_name]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Read the constraints again and stop on any exception that lost all its objects
read_sdc $::env(FLOW_SDC)
set written [file join $::env(OBJECTS_DIR) scan_check.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set statement ""
foreach line [split [read $handle] "\n"] {
  append statement " " [string trimright $line "\\"]
  if {[string index $line end] eq "\\"} continue
  if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)} $statement] &&
      ![regexp -- {-(from|to|through)\M} $statement]} {
    close $handle
    error "scan: blanket exception after the swap:$statement"
  }
  set statement ""
}
close $handle

# Count the edge-triggered registers still without scan
set plain 0
foreach register [all_registers -edge_triggered] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {![$master isBlock] && [$master findMTerm SCE] eq "NULL"} { incr plain }
}
puts "scan: $swapped flops swapped to scan flops, $plain registers without scan"
