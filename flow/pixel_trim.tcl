# Pixel branch delay on the extracted layout (ECO stage)

# pixel_clock.tcl sets the delay ahead of the pixel branch root (pclk_port_delay_* stages,
# one clkbuf_16 each) on placement estimates after the tree. The extraction then moves the
# tree's mean and the branch apart: in run route-3b the mean rose 0.66 ns from that estimate
# and the pixel output registers 0.37 ns. Sign-off holds the port registers within 0.5 ns of
# the mean, and the pixel outputs must still meet setup against the pclk pin. This measures
# both on the extracted timing of the ECO stage and adds or removes stages so that the least
# of three margins is largest: the early and the late side of the 0.5 ns window, and the pixel
# outputs' setup slack. The round's repair then works on the output paths. In run route-5's
# first round, keeping setup first took two stages off (setup -0.258 to +0.15 ns) and put the
# branch 0.66 ns before the mean, which no repair can mend; one stage off leaves 0.05 ns of
# setup for the repair and the branch inside the window.
#
# Needs the clock latency procedures of the SDC's helper (::clock_arrival).

namespace eval pixel_trim {
  variable window 0.5e-9
  # Buffers for the fine step: into the next stage's pin, a small one can be the faster
  variable stage_cells {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 buf_16 buf_12 buf_8 buf_6 buf_4 buf_2}
}

# Registers clocked from the pixel branch's leaf cells
proc pixel_trim::branch_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match pclk_port_leaf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found [[$iterm getInst] getName] }
    }
  }
  return $found
}

# The delay stages ahead of the branch root, from the pin
proc pixel_trim::stages {block} {
  set root [$block findInst pclk_port_root]
  if {$root eq "NULL"} { error "pixel_trim: no pclk_port_root" }
  set stages {}
  set input [[$root findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match pclk_port_delay* [$driver getName]]} break
    set stages [linsert $stages 0 $driver]
    set input [[$driver findITerm A] getNet]
  }
  return $stages
}

# Mean, branch earliest and latest latency at the slow corner, worst pixel output setup slack,
# and one stage's delay, in seconds
proc pixel_trim::measure {block} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] pclk]
  set branch [branch_registers $block]
  if {[llength $branch] == 0} { error "pixel_trim: no registers under the pixel branch" }
  set total 0.0
  set early ""
  set late ""
  dict for {pin corners} $latencies {
    set time [dict get $corners slow]
    set total [expr {$total + $time}]
    # The database's name: the timer's escapes the brackets of a bus register's name, and
    # route-5 and route-6a matched only the branch registers without brackets (route-6a's
    # trim read its branch at 2.64 to 2.69 ns, sign-off its output registers at 2.21 ns)
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {$inst in $branch} {
      set early [expr {$early eq "" ? $time : min($early, $time)}]
      set late [expr {$late eq "" ? $time : max($late, $time)}]
    }
  }
  if {$early eq ""} { error "pixel_trim: no branch register among the pclk latencies" }
  set mean [expr {$total / [dict size $latencies]}]
  set slack ""
  foreach port [get_ports pix_out_*] {
    set value [get_property $port slack_max]
    set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
  }
  if {$slack eq ""} { error "pixel_trim: no slack on the pixel outputs" }
  # One stage: the latency step of the last stage ahead of the root
  set stages [stages $block]
  set step 0.21e-9
  if {[llength $stages] > 0} {
    set stage [lindex $stages end]
    set from [::clock_arrival::at_vertex [lindex [[get_pins [$stage getName]/A] vertices] 0] rise]
    set to [::clock_arrival::at_vertex [lindex [[get_pins [$stage getName]/X] vertices] 0] rise]
    set step [expr {[dict get $to pclk slow] - [dict get $from pclk slow]}]
  }
  return [list $mean $early $late [expr {$slack * 1e-9}] $step [llength $stages]]
}

# The least of the three margins after a shift of the branch, in seconds
proc pixel_trim::margin {figures shift} {
  variable window
  lassign $figures mean early late slack
  return [expr {min($window - ($mean - $early - $shift), $window - ($late + $shift - $mean), $slack - $shift)}]
}

# Stages to add (positive) or remove (negative)
proc pixel_trim::plan {block} {
  set figures [measure $block]
  lassign $figures mean early late slack step count
  set best 0
  set best_margin [margin $figures 0.0]
  for {set k [expr {-$count}]} {$k <= 4} {incr k} {
    set value [margin $figures [expr {$k * $step}]]
    if {$value > $best_margin + 1e-12} {
      set best $k
      set best_margin $value
    }
  }
  # Keep the branch as it is unless the change gains at least a fifth of a stage
  if {$best_margin - [margin $figures 0.0] < 0.2 * $step} { set best 0 }
  puts [format "pixel_trim: pclk mean %.3f ns, branch %.3f to %.3f ns, pixel output setup %.3f ns, %d stages of %.3f ns; change %+d (least margin %.3f ns)" \
    [expr {$mean * 1e9}] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {$slack * 1e9}] \
    $count [expr {$step * 1e9}] $best [expr {[margin $figures [expr {$best * $step}]] * 1e9}]]
  return $best
}

# Add or remove stages ahead of the branch root
proc pixel_trim::apply {block change} {
  set root [$block findInst pclk_port_root]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  for {set i 0} {$i < -$change} {incr i} {
    set stage [lindex [stages $block] end]
    if {$stage eq ""} { error "pixel_trim: no stage left to remove" }
    set input_net [[$stage findITerm A] getNet]
    set output_net [[$stage findITerm X] getNet]
    [$root findITerm A] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
    [$root findITerm A] connect $input_net
  }
  for {set i 0} {$i < $change} {incr i} {
    set input_net [[$root findITerm A] getNet]
    set name pclk_port_delay_eco_$i
    while {[$block findInst $name] ne "NULL"} { append name _ }
    set stage [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$stage findITerm A] connect $input_net
    [$stage findITerm X] connect $net
    [$root findITerm A] connect $net
    $stage setLocation {*}[$root getLocation]
    $stage setPlacementStatus PLACED
  }
  if {$change != 0} { puts "pixel_trim: [expr {abs($change)}] stages [expr {$change > 0 ? {added} : {removed}}]" }
}

# Fine step: the stage nearest the branch root takes the buffer of stage_cells that gives the
# largest least margin. A whole stage is about 0.21 ns at ss: route-5's second round
# added one to move the branch into the window and left the pixel outputs 0.040 ns short.
# Run after the round's parasitics are read again, so that every net has parasitics. Cells are
# swapped by the resizer (replace_cell): swapped in the database, a later insert_buffer stopped
# on EST-0104.
proc pixel_trim::tune {block} {
  set stage [lindex [stages $block] end]
  if {$stage eq ""} { return }
  set original [[$stage getMaster] getName]
  set best $original
  set best_margin ""
  foreach cell $::pixel_trim::stage_cells {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    replace_cell [get_cells [$stage getName]] [lindex [get_lib_cells */sky130_fd_sc_hd__$cell] 0]
    set value [margin [measure $block] 0.0]
    puts [format "pixel_trim: %s as %s: least margin %.3f ns" [$stage getName] $cell [expr {$value * 1e9}]]
    if {$best_margin eq "" || $value > $best_margin + 1e-12} {
      set best [$master getName]
      set best_margin $value
    }
  }
  replace_cell [get_cells [$stage getName]] [lindex [get_lib_cells */$best] 0]
  puts "pixel_trim: [$stage getName] $original to $best"
}

# Other port registers: the scan chains' ends on pclk
# Sign-off holds every register on a port path within the window of the mean, the scan chains'
# first and last registers too. The flow's own tree does not balance free against gated
# registers (their means 0.39 ns apart in trial f6b of runs/cts-3.rst), and in run route-5 one
# chain end, a free register, sat 0.550 ns before the mean. A clkbuf_1 ahead of the clock pin of
# each such register that lies more than 0.45 ns before the mean delays it; one more is added
# while it is still early.
proc pixel_trim::clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} { return $pin }
  }
  return ""
}
proc pixel_trim::chain_ends {block} {
  set branch [branch_registers $block]
  set pins [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] \
    [get_fanin -to [get_ports scan_out*] -startpoints_only -flat]]
  set ends {}
  set seen {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {$name in $branch || [dict exists $seen $name]} continue
    dict set seen $name 1
    if {[clock_pin $cell] eq ""} continue
    lappend ends $cell
  }
  return $ends
}
proc pixel_trim::latency {pin} {
  sta::worst_slack_cmd max
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $corners pclk slow]} { return "" }
  return [dict get $corners pclk slow]
}
proc pixel_trim::delay_chain_ends {block} {
  variable window
  lassign [measure $block] mean
  set limit [expr {$mean - 0.9 * $window}]
  set micron [$block getDbUnitsPerMicron]
  set ends [chain_ends $block]
  set added 0
  foreach cell $ends {
    set inst [sta::sta_to_db_inst $cell]
    for {set round 0} {$round < 3} {incr round} {
      set pin [clock_pin $cell]
      set time [latency $pin]
      if {$time eq "" || $time >= $limit} break
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name pclk_end_delay_$added -net_name pclk_end_delay_net_$added
      puts [format "pixel_trim: %s at %.3f ns, %.3f ns before the mean: pclk_end_delay_%d" \
        [$inst getName] [expr {$time * 1e9}] [expr {($mean - $time) * 1e9}] $added]
      incr added
    }
  }
  puts "pixel_trim: [llength $ends] scan chain ends on pclk, $added delay cells"
}

# Leaf clock slew: a clkinv_8 leaf of the tree, or a clkbuf_8 leaf of the pixel branch, whose
# clock pins see more than 0.20 ns at ss becomes the size-16 cell. Sign-off holds clock pins to
# 150 ps at tt; in route-5 every pin over it had more than 0.24 ns at ss, and 380 of the 406 hung
# on 28 such leaves of 16 registers.
proc pixel_trim::leaf_slew {block} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match pclk_tree_l0_* $name] && $master eq "sky130_fd_sc_hd__clkinv_8"} {
      set output Y
      set bigger sky130_fd_sc_hd__clkinv_16
    } elseif {[string match pclk_port_leaf_* $name] && $master eq "sky130_fd_sc_hd__clkbuf_8"} {
      set output X
      set bigger sky130_fd_sc_hd__clkbuf_16
    } else {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/$output]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 0.20} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
      incr resized
    }
  }
  puts "pixel_trim: $resized leaf cells made size 16 for clock slew"
}
