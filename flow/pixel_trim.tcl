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
    set inst [get_name [get_cells -of_objects $pin]]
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
