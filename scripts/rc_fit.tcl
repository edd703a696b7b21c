# Layer RC fit to OpenRCX

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "rc_fit: ERROR $message"
  exit 2
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set odb_name [setting ODB build/flow/results/sky130hd/comp_engine/base/5_3_fillcell.odb]
set odb [file normalize [expr {[info exists ::env(ODB)] ? $odb_name : "$root/$odb_name"}]]
set grt_odb [file normalize [setting GRT_ODB [file join [file dirname $odb] 5_1_grt.odb]]]
set rules [file normalize [setting RCX_RULES $flow_home/platforms/sky130hd/rcx_patterns.rules]]
set platform_rc [file normalize [setting PLATFORM_RC $flow_home/platforms/sky130hd/setRC.tcl]]
set liberty [file normalize [setting LIBERTY $flow_home/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]]
set tech_dir [file normalize [setting TECH_DIR $root/build/flow/tech]]
set work [file normalize [setting WORK $root/build/rc_fit/work]]
set threads [setting THREADS 4]
set python [setting PYTHON python3]
set fit_py $root/scripts/rc_fit.py
set_thread_count $threads

proc write_pin_caps {path} {
  set handle [open $path w]
  foreach iterm [[ord::get_db_block] getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [[$iterm getInst] getName]
    set terminal [[$iterm getMTerm] getName]
    set pin [get_pins -quiet $instance/$terminal]
    if {$pin eq ""} continue
    set port [$pin liberty_port]
    if {$port eq "NULL"} continue
    puts $handle "$instance:$terminal [get_property $port capacitance]"
  }
  close $handle
}

# Extraction step, run in a session of its own because a session holds one database
if {[setting RC_FIT_STEP ""] eq "extract"} {
  if {[catch {
    read_liberty $liberty
    foreach library [glob -nocomplain $tech_dir/sram/*.lib] { read_liberty $library }
    read_db $odb
    write_pin_caps $work/pin_caps_routed.txt
    set block [ord::get_db_block]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $work/extracted.spef

    # Write routed length per layer and vias per cut layer of every signal and clock net
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set out [open $work/routed.txt w]
    foreach layer [[ord::get_db_tech] getLayers] {
      set type [string tolower [$layer getType]]
      if {$type eq "routing"} { puts $out "layer [$layer getName] routing [$layer getDirection]" }
      if {$type eq "cut"} { puts $out "layer [$layer getName] cut" }
    }
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set lengths [dict create]
      set vias [dict create]
      set started 0
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
          $::odb::dbWireDecoder_PATH - \
          $::odb::dbWireDecoder_JUNCTION - \
          $::odb::dbWireDecoder_SHORT - \
          $::odb::dbWireDecoder_VWIRE {
            set layer [[$decoder getLayer] getName]
            set started 0
          } \
          $::odb::dbWireDecoder_POINT - \
          $::odb::dbWireDecoder_POINT_EXT {
            lassign [$decoder getPoint] x y
            if {$started} { dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}] }
            lassign [list $x $y 1] last_x last_y started
          } \
          $::odb::dbWireDecoder_VIA {
            dict incr vias [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
            set layer [[$decoder getLayer] getName]
          } \
          $::odb::dbWireDecoder_TECH_VIA {
            dict incr vias [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
            set layer [[$decoder getLayer] getName]
          }
      }
      puts $out "net [$net getName] [$net getSigType]"
      dict for {layer length} $lengths { puts $out "wire $layer [expr {$length / $dbu}]" }
      dict for {layer vias_on_layer} $vias { puts $out "cut $layer $vias_on_layer" }
      incr count
    }
    close $out
    puts "rc_fit: routed lengths of $count nets written"
  } message]} {
    puts "rc_fit: ERROR extraction: $message"
    exit 2
  }
  exit 0
}

# Check the inputs
set check_rc [setting LAYER_RC ""]
set out_file [file normalize [setting OUT $root/flow/layer_rc.tcl]]
foreach file [list $odb $grt_odb $rules $platform_rc $liberty $fit_py] {
  if {![file isfile $file]} { fail "$file not found" }
}
set sram_libraries [glob -nocomplain $tech_dir/sram/*.lib]
if {[llength $sram_libraries] == 0} { fail "no SRAM Liberty in $tech_dir/sram" }
if {$check_rc ne ""} {
  set check_rc [file normalize $check_rc]
  if {![file isfile $check_rc]} { fail "$check_rc not found" }
}
file mkdir $work
set start [clock seconds]

# Extract the routed database unless the same database, rules and script were used before
set key "$odb [file size $odb] [file mtime $odb] $rules [file mtime $rules] [file mtime $script]"
set key_file $work/extracted.key
set cached 0
if {[file isfile $key_file] && [file isfile $work/extracted.spef] && [file isfile $work/routed.txt]
    && [file isfile $work/pin_caps_routed.txt]} {
  set handle [open $key_file]
  set cached [expr {[string trim [read $handle]] eq $key}]
  close $handle
}
if {$cached} {
  puts "rc_fit: reusing the extraction of $odb in $work"
} else {
  puts "rc_fit: extracting $odb with [file tail $rules] (log $work/extract.log)"
  file delete -force $key_file $work/extracted.spef $work/routed.txt $work/pin_caps_routed.txt
  if {[catch {
    exec env RC_FIT_STEP=extract ODB=$odb RCX_RULES=$rules WORK=$work THREADS=$threads \
      TECH_DIR=$tech_dir LIBERTY=$liberty openroad -no_init -threads $threads -exit $script > $work/extract.log 2>@1
  } message]} {
    fail "extraction failed, see $work/extract.log"
  }
  set handle [open $key_file w]
  puts $handle $key
  close $handle
  puts "rc_fit: extraction done in [expr {[clock seconds] - $start}] s"
}

# Load the global routes, with the platform Liberty for the units of the RC values
read_liberty $liberty
foreach library $sram_libraries { read_liberty $library }
read_db $grt_odb
puts "rc_fit: global routes from $grt_odb"

# Write the Liberty capacitance of every input pin and the global route segments
write_pin_caps $work/pin_caps_global.txt
if {![grt::have_routes]} { fail "$grt_odb holds no global routes" }
write_global_route_segments $work/global_routes.txt

proc estimate {rc_file spef} {
  source $rc_file
  estimate_parasitics -global_routing -spef_file $spef
}

proc fit_step {args} {
  if {[catch {exec $::python -u $::fit_py {*}$args --routed $::work/routed.txt \
         --extracted $::work/extracted.spef --pin-caps $::work/pin_caps_routed.txt $::work/pin_caps_global.txt \
         --routes $::work/global_routes.txt >@ stdout 2>@ stderr}]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} { return [lindex $::errorCode 2] }
    return 2
  }
  return 0
}

proc estimate_runs {list_file} {
  set handle [open $list_file]
  set runs [split [string trim [read $handle]] \n]
  close $handle
  foreach run $runs {
    lassign $run name rc_file
    estimate $rc_file $::work/$name.spef
  }
  puts "rc_fit: [llength $runs] estimates written"
}

# Check one layer RC file and fit nothing
if {$check_rc ne ""} {
  estimate $check_rc $work/check.spef
  set status [fit_step check --estimated $work/check.spef --label [file tail $check_rc] --worst 5]
  puts "rc_fit: done in [expr {[clock seconds] - $start}] s"
  exit $status
}

# Check the platform values
estimate $platform_rc $work/platform.spef
if {[fit_step check --estimated $work/platform.spef --label "platform values" --json $work/platform_check.json] > 1} {
  fail "cannot check the platform values"
}

# Fit to the routed lengths and vias, and plan the basis estimates
if {[fit_step physical --platform $platform_rc --work $work]} { fail "fit to routed length failed" }

# Estimate once per resistance and capacitance pair, and reduce each to per-load delays
estimate_runs $work/basis_runs.txt
if {[fit_step basis --work $work]} { fail "basis reduction failed" }

# Fit on the basis: least squares, scaled capacitance and the most nets within tolerance

# Write the scaled fit unless told otherwise. The global-route estimate gives nets under 10 um
# 1.7 to 1.8 times their extracted capacitance (each pin is wired to its gcell centre), and that
# load, more than wire delay, sets a logic path's delay. At full capacitance the worst setup slack
# at global route came out 0.77 ns below the extracted one on route-1, against the 0.3 ns
# allowed, and 0.11 ns below at a scale of 0.9.
set capacitance_scale [setting CAPACITANCE_SCALE 0.9]
set chosen_fit [setting FIT scaled]
if {[fit_step fit --work $work --platform $platform_rc --capacitance-scale $capacitance_scale]} {
  fail "fit on the basis failed"
}

# Check each fit on a real estimate
foreach {name label} {physical "fit to routed length" least_squares "least squares on the estimate"
                      most_within "most nets within tolerance" scaled "scaled capacitance"} {
  estimate $work/$name.tcl $work/$name.spef
  if {[fit_step check --estimated $work/$name.spef --label $label --json $work/${name}_check.json \
         --worst 5] > 1} {
    fail "cannot check the $label"
  }
}

# Write the chosen fit with its source
set run [setting RUN [file tail [file dirname $odb]]]
set written [clock format [file mtime $odb] -format "%Y-%m-%d %H:%M"]
set status [fit_step write --work $work --out $out_file --design [[ord::get_db_block] getName] \
  --fit $chosen_fit --fit-note [expr {$chosen_fit eq "scaled" ? " by $capacitance_scale" : ""}] \
  --source "[file tail $odb] and [file tail $grt_odb] of run $run (written $written)"]
if {$status > 1} { fail "cannot write $out_file" }
puts "rc_fit: done in [expr {[clock seconds] - $start}] s"
exit $status
