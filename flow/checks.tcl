# Flow checks after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc check_result {rule problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "checks: PASS $rule"
  } else {
    puts "checks: FAIL $rule ([llength $problems])"
    foreach problem [lrange $problems 0 19] { puts "checks:   $problem" }
    lappend failures $rule
  }
}

# Read the project's constraints again and list every query that matched nothing
set ::sdc_unmatched {}
set sdc_error ""
if {[catch { read_sdc $::env(FLOW_SDC) } message]} {
  set sdc_error "reading $::env(FLOW_SDC): $message"
}
check_result "constraints match the netlist" [concat [expr {$sdc_error eq "" ? {} : [list $sdc_error]}] $::sdc_unmatched]

# List endpoints that no clock or bound constrains; open scan inputs wait for stitching
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    # A reset synchronizer's first stage is bounded by set_max_delay from the port alone
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]] > 0} continue
    lappend unconstrained $name
  }
}
check_result "every endpoint constrained" $unconstrained

# Check each macro: fixed, legal orientation, inside the core, no overlap
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] == 0} { lappend problems "no macro found" }
check_result "macro placement legal" $problems

# Check that every supply pin is on VDD or VSS, once cells added since the grid are connected
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}
# Check the grid itself; cells are not on their rows until detailed placement
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    lappend problems "$net grid: $message"
  }
}

# Check that each SRAM ring has vias up to the met5 straps on both nets
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} { incr vias }
      }
    }
    if {$vias == 0} { lappend problems "[$inst getName]: no $net via from its ring to met5" }
  }
}
check_result "supply pins connected" $problems

if {[llength $failures] > 0} {
  if {$::env(FLOW_STRICT)} {
    puts "checks: [llength $failures] failed"
    exit 1
  }
  puts "Warning: checks: [llength $failures] failed (FLOW_STRICT=1 stops the flow on these)"
}
