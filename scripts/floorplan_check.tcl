# Floorplan and scan rule check

set utilization_band {40.0 50.0}
set read_register_distance 100.0
set signal_layers {met1 met2 met3 met4}
set supply_layers {met5}

set failures 0
set open 0
set rules 0

# The reason of a row in signoff/pending, or nothing
proc pending_reason {key} {
  set path [file join $::script_dir .. signoff pending]
  if {![file isfile $path]} { return "" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> name reason] && $name eq $key} { return $reason }
  }
  return ""
}

# A rule that fails counts as open where signoff/pending lists its key
proc rule {name problems {key ""}} {
  global failures open rules
  incr rules
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  if {$key ne "" && [set reason [pending_reason $key]] ne ""} {
    incr open
    puts "OPEN $name"
    foreach problem $problems { puts "     $problem" }
    puts "     pending: $reason"
    return
  }
  incr failures
  puts "FAIL $name"
  foreach problem [lrange $problems 0 14] { puts "     $problem" }
  if {[llength $problems] > 15} { puts "     ... [expr {[llength $problems] - 15}] more" }
}

proc stop {message} {
  puts "floorplan_check: ERROR $message"
  exit 1
}

# Load the database and the project's tables
foreach variable {ODB FLOW_DIR TECH_DIR} {
  if {![info exists ::env($variable)]} { stop "set $variable" }
}
if {![file isfile $::env(ODB)]} { stop "no database $::env(ODB)" }
set script_dir [file dirname [file normalize [info script]]]
if {[catch {
  source $::env(FLOW_DIR)/patterns.tcl
  source $::env(FLOW_DIR)/geometry.tcl
  source $::env(TECH_DIR)/tech.tcl
  set ::utilization_library_only 1
  source $script_dir/utilization.tcl
  read_db $::env(ODB)
} message]} {
  stop $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $::env(ODB)" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan_check: $::env(ODB)"

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

# Sort instances into macros, standard cells and flops
set macros {}
set cells {}
set placed 0
set plain_flops {}
set scan_flops {}
set scan_masters [dict values $::tech_scan_twins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[$inst isPlaced]} { incr placed }
  if {[dict exists $::tech_scan_twins [$master getName]]} { lappend plain_flops $inst }
  if {[$master getName] in $scan_masters} { lappend scan_flops $inst }
}
if {[llength $cells] == 0} { stop "no standard cells" }
set is_placed [expr {$placed == [llength $cells]}]
puts "floorplan_check: [llength $macros] macros, [llength $cells] cells, [expr {$is_placed ? "placed" : "not placed"}]"

# Utilization
if {[catch { lassign [measure_utilization $block] utilization } message]} { stop $message }
set percent [expr {100.0 * $utilization}]
lassign $utilization_band low high
set problems {}
if {$percent < $low || $percent > $high} {
  lappend problems [format "%.1f%% is outside %.0f%% to %.0f%%" $percent $low $high]
}
rule [format "utilization %.1f%% within %.0f%% to %.0f%%" $percent $low $high] $problems utilization

# Macros: count, inside the core, orientation, overlap with halos
set problems {}
if {[llength $macros] != [llength $floorplan::macros]} {
  lappend problems "[llength $macros] macros, expected [llength $floorplan::macros]"
}
foreach entry $floorplan::macros {
  lassign $entry row column name master
  if {[catch { floorplan::find_macro $block $name $master } message]} { lappend problems $message }
}
rule "every SRAM found by master and instance name" $problems

set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
rule "macros inside the core and fixed" $problems

set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "[$inst getName] is [$inst getOrient]; its met4 ring must cross the met5 straps"
  }
}
rule "macro orientations R0, MX, MY or R180" $problems

set halo [expr {round($floorplan::halo * $dbu)}]
set problems {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] - $halo < [$b xMax] && [$b xMin] - $halo < [$a xMax] &&
        [$a yMin] - $halo < [$b yMax] && [$b yMin] - $halo < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap within the halo"
    }
  }
}
rule "macros apart by more than the halo" $problems

# Keep-outs: no cell in a halo, only buffers, inverters and taps in routing-only channels
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set halo_problems {}
set channel_problems {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo &&
        [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
      lappend halo_problems "[$inst getName] inside the halo of [$macro getName]"
    }
  }
  set master [$inst getMaster]
  set kind [$master getType]
  if {$kind eq "CORE_WELLTAP" || [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [$master getName]]} continue
  foreach blockage $soft {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] &&
        [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      lappend channel_problems "[$inst getName] ([$master getName]) in a routing-only channel"
    }
  }
}
if {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)} {
  # Global placement leaves cells overlapping until legalization moves them out
  puts "NOTE global placement: halo and channel rules apply after legalization\
    ([llength $halo_problems] and [llength $channel_problems] cells now)"
} else {
  rule "no cell inside a macro halo" $halo_problems
  rule "routing-only channels hold only buffers, inverters and taps" $channel_problems
}

# Pins
proc bterm_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return {}
}
set west {}
set south {}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [bterm_box $bterm]
  if {$box eq {}} {
    lappend problems "$name is not placed"
    continue
  }
  if {[string match pix_* $name] || $name eq "pclk"} {
    if {[$box xMin] != [$die xMin]} { lappend problems "$name is not on the west edge" }
    lappend west [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[regexp {^(ring_|scan_|test_mode)} $name]} {
    if {[$box yMin] != [$die yMin]} { lappend problems "$name is not on the south edge" }
    lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    lappend problems "$name is not a known port"
  }
}
if {[llength $west] != 128 || [llength $south] != 38} {
  lappend problems "[llength $west] pixel pins (128 expected) and [llength $south] ring and scan pins (38 expected)"
}
rule "pixel pins on the west edge, ring and scan pins on the south edge" $problems

# Pixel pins beside row 3, each lane's input and output bits in one run
set problems {}
if {![catch { floorplan::find_macro $block u_band_lo sky130_sram_1kbyte_1rw1r_32x256_8 } band_lo]} {
  set box [$band_lo getBBox]
  foreach pin $west {
    lassign $pin name y
    if {$y < [$box yMin] || $y > [$box yMax]} { lappend problems "$name at y [um $y] is not beside row 3" }
  }
} else {
  lappend problems "u_band_lo not found: $band_lo"
}
set order [lmap pin [lsort -integer -index 1 $west] { lindex $pin 0 }]
for {set lane 0} {$lane < 6} {incr lane} {
  set positions {}
  foreach direction {in out} {
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
      lappend positions [lsearch -exact $order "pix_${direction}_data\[$bit\]"]
    }
  }
  set positions [lsort -integer $positions]
  if {[lindex $positions 0] < 0 || [lindex $positions end] - [lindex $positions 0] != 19} {
    lappend problems "lane $lane input and output bits are not grouped"
  }
}
rule "pixel pins beside row 3, grouped by lane" $problems

# Layers: signal pins on met1 to met4, supply pins on met5 only
set problems {}
set supplies 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supplies
        if {$layer ni $supply_layers} { lappend problems "supply pin [$bterm getName] on $layer" }
      } elseif {$layer ni $signal_layers} {
        lappend problems "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
if {$supplies == 0} { lappend problems "no supply pins; the met5 straps are the block's pins" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [$wire getLayers] {
    if {[$layer getName] ni $signal_layers} { lappend problems "net [$net getName] routed on [$layer getName]" }
  }
}
rule "signals on met1 to met4, supply pins on met5" $problems

# Scan: every flop a scan flop, its enable on scan_en
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}
proc source_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set next {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
    # Follow buffers, inverters and clock gates (through their clock input)
    set name [[$inst getMaster] getName]
    if {[regexp {clkp} $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $next] == 1} {
      set net [lindex $next 0]
    } else {
      return {}
    }
  }
  return {}
}
set problems {}
foreach inst $plain_flops { lappend problems "[$inst getName] is a plain [[$inst getMaster] getName]" }
if {[llength $scan_flops] == 0} { lappend problems "no scan flops" }
rule "every flop a scan flop ([llength $scan_flops] scan, [llength $plain_flops] plain)" $problems

set problems {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    lappend problems "[$inst getName] scan enable not driven from scan_en"
  }
}
rule "scan enables on scan_en" $problems

# Chains, once stitched: each from scan_in to scan_out, inside one clock domain
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  puts "NOTE scan chains not stitched yet; chain rules not applied"
} else {
  set problems {}
  set covered 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { lappend problems "no port scan_out\[$chain\]"; continue }
    set net [$bterm getNet]
    set domains {}
    set last {}
    for {set steps 0} {$steps < 100000} {incr steps} {
      set driver [driver_of $net]
      if {$driver eq {}} {
        if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} break
        lappend problems "chain $chain broken at net [$net getName]"
        break
      }
      set inst [$driver getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { lappend problems "chain $chain passes [$inst getName]"; break }
        set net [lindex $inputs 0]
        continue
      }
      if {$last eq {}} { set last $inst }
      dict set domains [source_port [[$inst findITerm CLK] getNet]] 1
      incr covered
      set net [[$inst findITerm SCD] getNet]
      if {$net eq "NULL"} { lappend problems "chain $chain: [$inst getName] has no scan input"; break }
    }
    if {[dict size $domains] != 1} { lappend problems "chain $chain spans clocks [dict keys $domains]" }
    if {$last ne {} && ([name_matches $::sync_first_stage_pattern [$last getName]] ||
                        [name_matches $::reset_sync_first_stage_pattern [$last getName]])} {
      lappend problems "chain $chain ends on synchronizer first stage [$last getName]"
    }
  }
  if {$covered != [llength $scan_flops]} {
    lappend problems "$covered of [llength $scan_flops] scan flops are on a chain"
  }
  rule "scan chains from scan_in to scan_out, one clock each" $problems
}

# After placement: each SRAM read register near its macro's output pin
if {$is_placed} {
  set problems {}
  set checked 0
  foreach inst $cells {
    if {![name_matches $::sram_read_register_pattern [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    # Search back through the buffers and the load-enable multiplexer for the macro pin
    set pin {}
    set front [list [$data getNet]]
    for {set depth 0} {$depth < 24 && $pin eq {} && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        set driver [driver_of $net]
        if {$driver eq {}} continue
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] isBlock]} { set pin $driver; break }
        if {[$driver_inst getName] eq [$inst getName]} continue
        if {[[$driver_inst getMaster] findMTerm CLK] ne "NULL"} continue
        foreach iterm [$driver_inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
      set front $next
    }
    if {$pin eq {}} {
      lappend problems "[$inst getName] is not fed by a macro output"
      continue
    }
    incr checked
    lassign [$inst getLocation] x y
    set box [$pin getBBox]
    set distance [expr {(abs(($x + [[$inst getMaster] getWidth] / 2) - ([$box xMin] + [$box xMax]) / 2) +
                         abs(($y + [[$inst getMaster] getHeight] / 2) - ([$box yMin] + [$box yMax]) / 2)) / $dbu}]
    if {$distance > $read_register_distance} {
      lappend problems [format "%s is %.0f um from %s/%s" [$inst getName] $distance \
        [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
  }
  if {$checked == 0} { lappend problems "no register matches $::sram_read_register_pattern" }
  rule "SRAM read registers within [format %.0f $read_register_distance] um of their dout pins ($checked checked)" $problems
} else {
  puts "NOTE cells not placed yet; read-register distance not applied"
}

puts "floorplan_check: $rules rules, $open open, $failures failed"
exit [expr {$failures > 0}]
