# Timing ECO on the routed database

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# Extract one corner of a database in a session of its own
# Extraction rewrites the wires of the database it has loaded and drops the router's patches,
# and the router then reads some turns as slanted wires (DRT-1010). This session never
# extracts, so the database that it routes and writes is the one the router wrote.
proc eco_extract {odb corner stem} {
  set rc [dict get {slow max fast min} $corner]
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  set ::env(ECO_EXTRACT_SPEF) $::env(OBJECTS_DIR)/${stem}_$corner.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  return $::env(ECO_EXTRACT_SPEF)
}

# Report a database's extracted timing in a session of its own
# The result is judged from the written database and its SPEF alone, as the finish reads them.
proc eco_check {odb label} {
  set ::env(ECO_CHECK_ODB) $odb
  set ::env(ECO_CHECK_LABEL) $label
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/eco_check.tcl >@ stdout 2>@ stderr
}

# Print slack and electrical misses of each corner
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s: %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns)" \
      $label $corner [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "eco: %s: %d slew and %d capacitance misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# One round: ECO_INPUT (the routed database by default) to ECO_OUTPUT (5_route.odb by default).
# The flow runs three rounds (flow/flow.mk): each later one repairs on the extraction of the
# round before it, whose own routes that round could only estimate (run route-3: a resized
# cell's net routed again with a detour, 0.042 to 0.133 pF, and a path 0.939 ns short).
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set eco_output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_route.odb"}]
set eco_stem [expr {[env_var_exists_and_non_empty ECO_STEM] ? $::env(ECO_STEM) : "5_4_eco"}]
puts "eco: round from $eco_input to $eco_output"

# Extract the routed database
set routed $::env(RESULTS_DIR)/$eco_input
foreach corner $::env(CORNERS) {
  set spef($corner) [eco_extract $routed $corner [file rootname $eco_input]]
}

# Load it with the extracted parasitics
load_design $eco_input 5_1_grt.sdc
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/global_route.tcl
erase_non_stage_variables route
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef($corner)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
# Free the delay cells for hold repair, as after the clock tree
if {[env_var_exists_and_non_empty TECH_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(TECH_HOLD_CELLS)]
}
eco_report "routed"

set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set repair [expr {[env_var_exists_and_non_empty ECO_REPAIR] ? $::env(ECO_REPAIR) : 1}]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Pixel branch delay against the extracted mean and the pixel output budget (pixel_trim.tcl)
# ECO_PIXEL_TRIM=0 leaves the branch as the clock-tree stage built it.
set pixel_change 0
set pixel_trim [expr {![env_var_exists_and_non_empty ECO_PIXEL_TRIM] || $::env(ECO_PIXEL_TRIM)}]
if {$repair && $pixel_trim} {
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_DIR)/pixel_trim.tcl
  set pixel_change [pixel_trim::plan [ord::get_db_block]]
}

# Find the SRAM inputs that break an antenna rule
# The diode rounds leave a few long met3 runs into SRAM address pins over the limit. A buffer
# beside each such pin gives it a short net of its own.
set antenna_pins {}
if {$repair} {
  check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas_routed.log
  set stream [open $::env(REPORTS_DIR)/${eco_stem}_antennas_routed.log]
  set pin ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line match name master]} {
      set pin [expr {[string match "sky130_sram*" $master] ? $name : ""}]
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $antenna_pins} {
      lappend antenna_pins $pin
    }
  }
  close $stream
  puts "eco: [llength $antenna_pins] SRAM pins break an antenna rule"
}

if {!$repair || ([sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin
                 && $misses == 0 && $antenna_pins eq {} && $pixel_change == 0)} {
  puts [expr {$repair ? "eco: nothing to repair" : "eco: repair off (ECO_REPAIR), database unchanged"}]
  file copy -force $routed $::env(RESULTS_DIR)/$eco_output
  exit
}

# Note each instance's place and master, and each net's pins
set block [ord::get_db_block]
proc eco_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc eco_is_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [eco_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [eco_pins $net] }
}

# Keep the registers and clock gates at their sizes
# A resized register moves its reset and scan pins, and their nets, up to 1.2 mm wide, are then
# routed again with detours (route-1: a reset net from 0.69 to 1.17 pF and 4.5 ns to one pin).
# Barring the sequential cells leaves their nets free for buffering, which dont_touch does not.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf*
  */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dl[rxl]* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*}]

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental
if {$pixel_trim} { pixel_trim::apply $block $pixel_change }

# Estimate every net from its placement, then read the extracted parasitics again: the SPEF
# replaces the estimate of every routed net, and the repair has an estimate for each net that it
# creates or changes. Without one, the repair of the release run timed such nets with wire load
# models (EST-0027). Estimated before the incremental route started, the repair stopped on
# EST-0104 (inconsistent parasitics state) in the second round of trial eco-4 and on GRT-0703 in
# run route-3b.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef($corner)
}

# Buffer the SRAM pins found above
set micron [$block getDbUnitsPerMicron]
set count 0
foreach name $antenna_pins {
  set iterm [$block findITerm $name]
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {8 * $micron}]
  set edges [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                  [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set x [expr {[$macro xMin] - $step}] }
    1 { set x [expr {[$macro xMax] + $step}] }
    2 { set y [expr {[$macro yMin] - $step}] }
    3 { set y [expr {[$macro yMax] + $step}] }
  }
  set net_name [[$iterm getNet] getName]
  set load {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_full_name $pin] eq $name} { set load $pin }
  }
  if {$load eq {}} { error "eco: pin $name not found on $net_name" }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net_name -load_pins $load \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_antenna_$count -net_name eco_antenna_net_$count
  incr count
}
puts "eco: $count antenna buffers inserted"

# Nets over a slew or capacitance limit on the extracted parasitics, each with its driving
# instance ("" for a port), from the timer's report of violators
proc eco_violating_nets {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line match inst_name term_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: pin $inst_name/$term_name of the timer's report not found" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    dict set found $net $driver
  }
  return $found
}

# Buffer the nets over a limit whose driver cannot be made stronger
# A register (kept at its size, above) or an SRAM output drives such a net; a buf_8 beside the
# driver takes its loads. In run route-8 a register drove an SRAM data pin at 1.509 ns at ss
# against 1.5 ns through all three rounds. Buffers go in here, before any swap.
# Only in a round that starts with few misses: on route-8's routed database, with 392 slew and 26
# capacitance misses, the step took 35 drivers in the first round and the round ended at -0.685 ns
# with 75 slew misses (trial eco-8a), where the repair alone had ended at +0.018 ns with 35; on
# route-8's result, with 9 and 1, one round ended with 3 and 0 (trial eco-7).
set drive_limit [expr {[env_var_exists_and_non_empty ECO_DRIVE_MISSES] ? $::env(ECO_DRIVE_MISSES) : 30}]
set drive [expr {$repair && $misses <= $drive_limit}]
puts "eco: $misses slew and capacitance misses, [expr {$drive ? {} : {over }}]$drive_limit: driver step [expr {$drive ? {on} : {off}}]"
set count 0
if {$drive} {
  foreach {net driver} [eco_violating_nets $block] {
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} continue
    set master [$driver getMaster]
    if {![$master isBlock] && ![regexp {^sky130_fd_sc_hd__(s?df|s?edf)} [$master getName]]} continue
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set box [$output getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
    if {[$master isBlock]} {
      # Beside the macro's edge nearest the pin, as for the antenna buffers
      set macro [$driver getBBox]
      set edges [list [expr {$x * $micron - [$macro xMin]}] [expr {[$macro xMax] - $x * $micron}] \
                      [expr {$y * $micron - [$macro yMin]}] [expr {[$macro yMax] - $y * $micron}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set x [expr {double([$macro xMin]) / $micron - 8}] }
        1 { set x [expr {double([$macro xMax]) / $micron + 8}] }
        2 { set y [expr {double([$macro yMin]) / $micron - 8}] }
        3 { set y [expr {double([$macro yMax]) / $micron + 8}] }
      }
    }
    set net_name [$net getName]
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    if {$loads eq {}} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -load_pins $loads \
      -location [list $x $y] -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    puts "eco: eco_drive_$count takes the loads of $net_name from [$driver getName] ([$master getName])"
    incr count
  }
}
puts "eco: $count buffers inserted for registers and macros over a slew or capacitance limit"

# Scan chain ends, clock leaves and the pixel branch's last stage (pixel_trim.tcl). Every buffer
# goes in before the resizer's first swap: in run route-6a's first round the antenna buffers
# above came after the trim's swaps, and insert_buffer stopped on EST-0104 (inconsistent
# parasitics state). Run route-5 also gave each pixel output register's other Q loads a buffer
# of their own; placed at the register and legalized, it left Q slower (0.085 pF on the worst,
# 0.058 pF without it), and the step is gone.
# The repair then starts from the estimate and the SPEF read once more: after the trim's swaps,
# route-6a's second round stopped in repair_design on EST-0104 as well.
if {$pixel_trim} {
  pixel_trim::delay_chain_ends $block
  pixel_trim::leaf_slew $block
  pixel_trim::tune $block
}

# Drive up the nets that the extraction finds over a slew or capacitance limit
# repair_design times the nets it would buffer by the layer fit's estimate, which read a long net
# lower than its extraction: in run route-8 a buf_6 drove 0.442 pF over 1.3 mm, 1.706 ns at its
# loads at ss against 1.5 ns, and each of the three rounds found the net and left it. Here the
# driver of each pin over its limit on the extracted parasitics becomes the strongest cell of
# its kind; registers, clock cells, macros and ports are left to the repair. Swaps only, after
# the trim's buffers and before the repair (see above on EST-0104).
proc eco_drive_up {block} {
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  set swapped 0
  set left {}
  foreach {net driver} [eco_violating_nets $block] {
    if {$driver eq ""} { lappend left "[$net getName] (driven by a port)"; continue }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master match kind size]
        || [regexp {^(s?df|s?edf|dl|s?dlclkp|clk|conb|diode)} $kind] || [eco_is_clock $driver]
        || [string first "\[" $name] >= 0} {
      lappend left "$name ($master)"
      continue
    }
    set best ""
    foreach candidate {16 12 8 6 4 3 2} {
      if {$candidate <= $size} break
      set cell sky130_fd_sc_hd__${kind}_$candidate
      if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern $cell]} { set barred 1 } }
      if {!$barred} { set best $cell; break }
    }
    if {$best eq ""} { lappend left "$name ($master, the strongest)"; continue }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    puts "eco: $name $master to $best for [$net getName]"
    incr swapped
  }
  puts "eco: $swapped drivers made stronger for slew or capacitance; left to the repair: [join $left {, }]"
  return $swapped
}
set driven_up [expr {$drive ? [eco_drive_up $block] : 0}]
if {$pixel_trim || $driven_up > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef($corner)
  }
}

set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 10}]
set cap_margin [expr {[env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 10}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the new and resized cells
# Unchanged cells are locked for the placer and placed again after it, so that the routes
# around them stay valid, except the combinational cells beside a changed one. With every
# neighbour locked, a cell upsized among the packed address logic at an SRAM corner found its
# nearest free sites 37.6 um away in run route-6a's first round (134 um in trial eco-5), and
# its rerouted nets left the u_zone address registers -0.117 ns (-6.58 ns after trial eco-5's
# first round). Free neighbours within ECO_FREE_X um across and ECO_FREE_ROWS rows up and
# down let the placer shift a few of them by some sites instead; their nets are routed again
# with the changed ones. Registers, latches, clock gates and clock buffers stay locked: a moved
# register takes its reset and scan nets along.
set wanted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
    dict set wanted $name [$inst getLocation]
  }
}
set free_x [expr {[env_var_exists_and_non_empty ECO_FREE_X] ? $::env(ECO_FREE_X) : 15.0}]
set free_rows [expr {[env_var_exists_and_non_empty ECO_FREE_ROWS] ? $::env(ECO_FREE_ROWS) : 3}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round($free_x * $micron)}]
set reach_y [expr {$free_rows * $row_height}]
set bin [expr {50 * $micron}]
set boxes [dict create]
foreach name [dict keys $wanted] {
  set box [[$block findInst $name] getBBox]
  set box [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
               [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
    for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
      dict lappend boxes $i,$j $box
    }
  }
}
proc eco_near {boxes bin inst} {
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $boxes $key]} { return 0 }
  foreach near [dict get $boxes $key] {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
set sequential {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp*}
set locked {}
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $wanted $name]} continue
  set master [[$inst getMaster] getName]
  # Tie cells stay free: on the layout of run margins-1 a locked conb_1 lost its padding
  # (padding.tcl) to a new cell put beside it, and the placement check stopped (DPL-0011)
  if {$master eq "sky130_fd_sc_hd__conb_1"} continue
  set keep 0
  foreach pattern $sequential {
    if {[string match $pattern $master]} { set keep 1 }
  }
  if {!$keep && [[$inst getMaster] getType] eq "CORE" && ![eco_is_clock $inst] && [eco_near $boxes $bin $inst]} {
    dict set wanted $name [$inst getLocation]
    lappend neighbours $name
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $neighbours] neighbouring cells free for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved the changed cells
set far 0
set worst 0.0
foreach name [dict keys $wanted] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [dict get $wanted $name] x y
  lassign [$inst getLocation] x_placed y_placed
  set distance [expr {(abs($x_placed - $x) + abs($y_placed - $y)) / double([$block getDbUnitsPerMicron])}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 20} {
    incr far
    puts [format "eco: %s moved %.1f um by legalization" $name $distance]
  }
}
set shifted 0
set shift_worst 0.0
foreach name $neighbours {
  lassign [dict get $wanted $name] x y
  lassign [[$block findInst $name] getLocation] x_placed y_placed
  set distance [expr {(abs($x_placed - $x) + abs($y_placed - $y)) / double($micron)}]
  if {$distance > 0} { incr shifted }
  set shift_worst [expr {max($shift_worst, $distance)}]
}
puts [format "eco: %d changed cells, %d moved over 20 um by legalization, worst %.1f um; %d of %d neighbours shifted, worst %.1f um" \
  [expr {[dict size $wanted] - [llength $neighbours]}] $far $worst $shifted [llength $neighbours] $shift_worst]

# Count the changed cells
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] end] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $before $name] ne [eco_state $inst]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $present $name]} { incr removed }
}

# Unroute each net whose pins changed or moved
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set inst [$iterm getInst]
    set moved [expr {[dict get $before [$inst getName]] ne [eco_state $inst]}]
  }
  if {$moved} { incr unrouted [eco_unroute $net] }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; $unrouted nets unrouted"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${eco_stem}_congestion.rpt

# Unroute the signal nets whose multi-port pins reach into a router tile by a sliver
# In its incremental first passes the router works in tiles of seven routing cells. A routed
# net whose pin of several ports (sdfrtp RESET_B) crosses a tile edge by 55 nm stops it
# with DRT-1231, because none of that pin's access points lies in the far tile. Such nets
# are routed again with the changed ones.
proc eco_unroute_slivers {block} {
  set grid [lsort -integer [[$block getGCellGrid] getGridX]]
  set tile [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[llength [[$iterm getMTerm] getMPins]] < 2} continue
      set box [$iterm getBBox]
      set crossing 0
      foreach {low high} [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        set edge [expr {($high / $tile) * $tile}]
        if {$edge > $low && min($edge - $low, $high - $edge) <= 100} { set crossing 1 }
      }
      if {$crossing} {
        incr count [eco_unroute $net]
        break
      }
    }
  }
  puts "eco: $count nets unrouted for pins across a router tile edge"
}
eco_unroute_slivers $block

# List the nets left to the detailed router
set stream [open $::env(REPORTS_DIR)/${eco_stem}_nets.rpt w]
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $stream [$net getName]
  incr open_nets
}
close $stream
puts "eco: $open_nets nets to route"

set drc_report $::env(REPORTS_DIR)/${eco_stem}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO
# did not touch; unroute the nets that it names and route again.
proc eco_detailed_route {block route_args} {
  for {set round 1} {$round <= 4} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set names {}
    foreach line [split $log \n] {
      if {![string match "*DRT-1231*" $line]} continue
      if {[regexp {net (\S+)} $line match name]} {
        lappend names $name
      } elseif {[regexp {(\S+)/(\S+)} $line match inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    set names [lsort -unique $names]
    if {$names eq {}} { error "eco: detailed routing failed: $message" }
    foreach name $names {
      eco_unroute [$block findNet $name]
    }
    puts "eco: round $round: [llength $names] nets unrouted for DRT-1231, routing again"
  }
  error "eco: detailed routing still fails after four rounds"
}
eco_detailed_route $block $route_args

# Repair antennas on the new routes
# Congestion is allowed here, as the incremental global route left some.
for {set round 1} {$round <= 3 && [repair_antennas -allow_congestion]} {incr round} {
  eco_unroute_slivers $block
  eco_detailed_route $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas.log

# Check the route
# A net unrouted for DRT-1231 in the last antenna round can be a reset net of a thousand pins,
# and its route can end with violations: run route-9's first round ended with 135 shorts and 23
# other violations after such a reroute. In run route-10 the first round's route stalled at 130
# shorts and spacing faults on met1 and met2 in a dense read-multiplexer area, the same count
# from the 5th to the 8th pass, and routing the named nets again left the same 130. Each retry
# also unroutes every signal net whose guides pass within a halo of a violation, 5 um, then 15
# and 40 um, so that the router can move the wires around the faults too. On route-10 the 5 um
# and 15 um retries still ended at the same 130, at pins of cells that the ECO had not moved.
proc eco_violations {drc_report} {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { lappend nets $name }
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $nets] $boxes]
}

# Name the signal nets whose guides come within a halo of any of the boxes
# The areas are binned on a 10 um grid, so that each guide is compared with the areas of its bins only.
proc eco_nets_near {block boxes halo} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [list [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
      [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
    lassign $area ax0 ay0 ax1 ay1
    for {set bx [expr {$ax0 / $bin}]} {$bx <= $ax1 / $bin} {incr bx} {
      for {set by [expr {$ay0 / $bin}]} {$by <= $ay1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $area
      }
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set near 0
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      set gx0 [$guide_box xMin]
      set gy0 [$guide_box yMin]
      set gx1 [$guide_box xMax]
      set gy1 [$guide_box yMax]
      for {set bx [expr {$gx0 / $bin}]} {$bx <= $gx1 / $bin && !$near} {incr bx} {
        for {set by [expr {$gy0 / $bin}]} {$by <= $gy1 / $bin && !$near} {incr by} {
          if {![dict exists $bins "$bx,$by"]} continue
          foreach area [dict get $bins "$bx,$by"] {
            lassign $area x0 y0 x1 y1
            if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} break
    }
    if {$near} { lappend names [$net getName] }
  }
  return $names
}

lassign [eco_violations $drc_report] violations violating_nets violation_boxes
set retry_halos {5 15 40}
for {set retry 1} {$retry <= [llength $retry_halos] && $violations > 0} {incr retry} {
  set halo [lindex $retry_halos [expr {$retry - 1}]]
  set names [lsort -unique [concat $violating_nets [eco_nets_near $block $violation_boxes $halo]]]
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { incr unrouted [eco_unroute $net] }
  }
  puts "eco: $violations routing violations; $unrouted nets unrouted within $halo um of them, routing again ($retry of [llength $retry_halos])"
  if {$unrouted == 0} break
  eco_detailed_route $block $route_args
  lassign [eco_violations $drc_report] violations violating_nets violation_boxes
}
puts "eco: $violations routing violations"
if {$violations > 0} { error "eco: the route has $violations violations, see $drc_report" }
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$eco_output

# Extract the result and report it
foreach corner $::env(CORNERS) {
  eco_extract $::env(RESULTS_DIR)/$eco_output $corner [file rootname $eco_output]
}
eco_check $eco_output "after the ECO"
