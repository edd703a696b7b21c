# Clock-tree trial on a placed database

# Builds the pclk tree with CTS_ARGS on a copy in memory, as the flow's clock-tree hooks do, and
# prints the mean, earliest and latest pclk arrival at ss. Nothing is written.
foreach variable {ODB CTS_ARGS PDK_ROOT FLOW_HOME TECH_DIR} {
  if {![info exists ::env($variable)]} { puts "cts_trial: ERROR set $variable"; exit 1 }
}
set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] .. flow]]
set root [file dirname $::env(FLOW_DIR)]

# Read the corners and the placed database
define_corners slow fast
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach library [glob $::env(TECH_DIR)/sram/*.lib] {
  read_liberty -corner slow $library
  read_liberty -corner fast $library
}
read_db $::env(ODB)
read_sdc $root/constraints/comp_engine.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# LAYER_RC=1: the layer RC fit, as the flow's estimates from the tree on (STAGE_MARGINS=1)
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) eq "1"} { source $::env(FLOW_DIR)/layer_rc.tcl }
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__clkdlybuf*}]

# Build the tree and hang the pins as the flow does
source $::env(FLOW_DIR)/cts.tcl
clock_tree_synthesis {*}$::env(CTS_ARGS)
if {[info exists ::env(PCLK_TREE)] && $::env(PCLK_TREE) eq "own"} { source $::env(FLOW_DIR)/pclk_tree.tcl }
source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
source $::env(FLOW_DIR)/pixel_clock.tcl
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Set the pixel branch delay as post_cts.tcl does, then measure pclk at ss
set ::clock_tree_built 1
read_sdc $root/constraints/comp_engine.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pixel_branch_pad 2.7e-9
set latencies [dict get [::clock_arrival::latencies] pclk]
set values [lmap {pin corners} $latencies { dict get $corners slow }]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "cts_trial: pclk %d sinks, mean %.3f ns, earliest %.3f ns, latest %.3f ns at ss" [llength $values] \
  [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]

# Mean of the sinks behind a clock gate and of the free ones
set gated {}
set free {}
dict for {pin corners} $latencies {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  # A gate's registers hang on it or on the clkbuf_8 below it (clock_gates.tcl)
  set behind_gate 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match *_drive [$driver getName]] && [set input [$driver findITerm A]] ne "NULL"} {
      foreach above [[$input getNet] getITerms] {
        if {[$above isOutputSignal]} { set driver [$above getInst] }
      }
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} { set behind_gate 1 }
  }
  if {$behind_gate} { lappend gated [dict get $corners slow] } else { lappend free [dict get $corners slow] }
}
foreach {name values} [list gated $gated free $free] {
  if {[llength $values]} {
    puts [format "cts_trial: %s %d sinks, mean %.3f ns" $name [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]]
  }
}

# The pixel port registers against the mean, and the pixel outputs' setup at ss
set branch [dict create input {} output {}]
dict for {pin corners} $latencies {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![string match pclk_port_leaf_* [$net getName]]} continue
  set cell [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  dict lappend branch [expr {[dict exists $output_registers $cell] ? "output" : "input"}] [dict get $corners slow]
}
dict for {side values} $branch {
  if {[llength $values] == 0} continue
  puts [format "cts_trial: pixel %s registers %d, %.3f to %.3f ns before the mean" $side [llength $values] \
    [expr {($mean - [tcl::mathfunc::max {*}$values]) * 1e9}] [expr {($mean - [tcl::mathfunc::min {*}$values]) * 1e9}]]
}
set path [lindex [find_timing_paths -to [get_ports pix_out_*] -corner slow -path_delay max] 0]
if {$path ne ""} { puts [format "cts_trial: pixel output setup at ss %.3f ns" [get_property $path slack]] }

# Clock-pin slew at ss by estimate: the worst, and the pins over 0.25 ns (about 150 ps at tt)
# and over 0.20 ns (route-6a: 352 pins over 150 ps at tt after extraction, against 40 over 0.25 ns
# at ss by this estimate on its placement)
set worst_slew 0.0
set slow_pins 0
set slower_pins 0
set slow_drivers [dict create]
dict for {pin corners} $latencies {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew }
  if {$slew > 0.25} { incr slow_pins }
  if {$slew > 0.20} {
    incr slower_pins
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    dict incr slow_drivers [get_property [get_cells -of_objects $driver] ref_name]
  }
}
puts [format "cts_trial: clock-pin slew at ss worst %.3f ns, %d pins over 0.25 ns, %d over 0.20 ns" $worst_slew $slow_pins $slower_pins]
dict for {cell count} $slow_drivers { puts "cts_trial: pins over 0.20 ns behind $cell: $count" }

# REPORT=1: the clock path to the latest sink, stage by stage
if {[info exists ::env(REPORT)] && $::env(REPORT) eq "1"} {
  set latest_pin ""
  set latest 0.0
  dict for {pin corners} $latencies {
    if {[dict get $corners slow] > $latest} { set latest [dict get $corners slow]; set latest_pin $pin }
  }
  set inst [get_cells -of_objects $latest_pin]
  puts "cts_trial: latest sink [get_full_name $latest_pin]"
  report_checks -corner slow -to [get_pins -of_objects $inst -filter "direction==input"] -path_delay min \
    -format full_clock_expanded -fields {cap slew fanout} -digits 3
}
