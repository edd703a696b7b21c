# Endpoint setup slack of one flow stage

set stage_databases {
  place 3_place.odb
  cts 4_cts.odb
  grt 5_1_grt.odb
  final 5_3_fillcell.odb
}

proc stop {message} {
  puts "stage_margins: ERROR $message"
  exit 1
}

# Check that a SPEF covers every driver with a load
# Dangling outputs (dummy clock loads, unused SRAM outputs, tie cells) are unannotated and harmless.
proc check_annotation {spef} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation summary after reading $spef"
  }
  if {$partial > 0} { error "$spef leaves $partial drivers partially unannotated" }
  set loaded {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
      set section [expr {$partially eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "unannotated"} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend loaded $name }
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "unannotated driver $name not found in the design" }
    if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} { lappend loaded $name }
  }
  if {[llength $loaded]} {
    error "$spef leaves [llength $loaded] loaded drivers unannotated, such as [lrange $loaded 0 4]"
  }
}

# Check the settings
foreach variable {STAGE OUT PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "set $variable" }
}
set stage $::env(STAGE)
if {![dict exists $stage_databases $stage]} { stop "STAGE must be one of [dict keys $stage_databases], not '$stage'" }
set root [file dirname [file dirname [file normalize [info script]]]]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "$root/build/flow/results/sky130hd/comp_engine/base"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/[dict get $stage_databases $stage]"}]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "$root/build/flow/tech"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/comp_engine.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "$::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl"}]
set out [file normalize $::env(OUT)]
file delete -force $out
foreach file [list $odb $sdc $layer_rc {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file isfile $file]} { stop "no file $file" }
}
if {$spef ne "" && $stage ne "final"} { stop "SPEF is read for the final stage only" }

# Load the slow corner and the database
if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set sram_libraries [glob -nocomplain $tech_dir/sram/*.lib]
  if {[llength $sram_libraries] == 0} { error "no SRAM Liberty in $tech_dir/sram" }
  foreach library $sram_libraries { read_liberty $library }
  read_db $odb
  # Net names as the ECO stage's extraction writes them (flow/net_names.tcl), so that its SPEF
  # annotates every net of the routed layout
  source $root/flow/net_names.tcl
  source $layer_rc
} message]} {
  stop $message
}

# Estimate or extract the parasitics
if {[catch {
  switch $stage {
    place - cts {
      estimate_parasitics -placement
      set parasitics placement
    }
    grt {
      if {![grt::have_routes]} { error "$odb holds no global routes" }
      estimate_parasitics -global_routing
      set parasitics "global routes"
    }
    final {
      if {$spef eq ""} {
        set spef [file rootname $out].spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
        write_spef $spef
        set parasitics "OpenRCX, $spef"
      } else {
        set parasitics $spef
      }
      read_spef $spef
      check_annotation $spef
    }
  }
} message]} {
  stop $message
}

# Read the constraints
# They come after the parasitics, because the SDC picks its port budget reference from the
# arrivals it sees when read. Clocks stay ideal before the tree and are propagated from it on.
if {[catch {
  unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
  if {$stage eq "place"} {
    read_sdc $sdc
    set clocks ideal
  } else {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set clocks propagated
  }
} message]} {
  stop $message
}
puts "stage_margins: $stage, $odb, $clocks clocks, parasitics $parasitics, layer RC [file tail $layer_rc]"

# Collect the worst setup slack of each endpoint
set slacks {}
if {[catch {
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "no slack for $endpoint" }
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} { dict set slacks $endpoint $slack }
  }
} message]} {
  stop $message
}
if {[dict size $slacks] == 0} { stop "no timed endpoint in $odb" }

# Write the endpoint slacks
set worst ""
set negative 0
set handle [open $out w]
puts $handle "# Generated by scripts/stage_margins.tcl"
puts $handle "# stage $stage"
puts $handle "# database $odb"
puts $handle "# clocks $clocks, parasitics $parasitics, layer RC $layer_rc"
puts $handle "# endpoints [dict size $slacks]"
foreach {endpoint slack} [lsort -stride 2 -index 1 -real $slacks] {
  puts $handle [format "%.4f\t%s" $slack $endpoint]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  if {$slack < 0} { incr negative }
}
close $handle
puts [format "stage_margins: %d endpoints, worst slack %.3f ns, %d below 0" [dict size $slacks] $worst $negative]
puts "stage_margins: wrote $out"
