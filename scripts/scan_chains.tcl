# Scan chain trace

if {[llength $argv] != 2} {
  puts "scan_chains: usage: tclsh scan_chains.tcl NETLIST LENGTHS_SVH"
  exit 2
}
lassign $argv netlist lengths_file
set chain_clocks {0 pclk 1 pclk 2 pclk 3 pclk 4 pclk 5 pclk 6 pclk 7 ring_clk}
set errors 0

proc fail {message} {
  puts "scan_chains: ERROR $message"
  incr ::errors
}

proc bare {name} {
  return [string trim [string trimleft [string trim $name] "\\"]]
}

# Follow assign aliases to one name per net
proc net {name} {
  set name [bare $name]
  while {[info exists ::alias($name)]} { set name $::alias($name) }
  return $name
}

proc pin_net {pins pin} {
  if {![dict exists $pins $pin]} { return "(open $pin)" }
  return [net [dict get $pins $pin]]
}

# Read the flat netlist statement by statement
if {[catch {open $netlist} handle]} {
  puts "scan_chains: ERROR cannot read $netlist"
  exit 1
}
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

set instances {}
set modules 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} continue
  regsub {^endmodule\s+} $statement "" statement
  if {[regexp {^(input|output|inout|wire)\s} $statement]} continue
  if {[regexp {^module\s} $statement]} { incr modules; continue }
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    set left [net $left]
    set right [net $right]
    if {$left ne $right} { set ::alias($left) $right }
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    fail "unparsed statement: [string range $statement 0 120]"
    continue
  }
  set pins {}
  foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){}]*?)\s*\)} $body] {
    if {$value ne ""} { dict set pins $pin $value }
  }
  lappend instances [list $master [bare $name] $pins]
}
if {$modules != 1} { fail "expected one flat module, found $modules" }
puts "scan_chains: [llength $instances] instances read from $netlist"

# Index the outputs of scan flops, buffers, inverters and clock gates
set scan_flops {}
set plain_flops {}
foreach instance $instances {
  lassign $instance master name pins
  set cell [regsub {^sky130_fd_sc_hd__} $master ""]
  if {[regexp {^s(e)?df} $cell]} {
    lappend scan_flops $name
    set flop_scd($name) [pin_net $pins SCD]
    set flop_clk($name) [pin_net $pins CLK]
    if {[dict exists $pins Q]} { set driver([net [dict get $pins Q]]) [list flop $name] }
  } elseif {[regexp {^(e?df|dl[xr])} $cell]} {
    lappend plain_flops "$name ($cell)"
  } elseif {[regexp {^(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $cell] && [dict exists $pins X]} {
    set driver([net [dict get $pins X]]) [list buffer [pin_net $pins A] $name]
  } elseif {[regexp {^(inv|clkinv)} $cell] && [dict exists $pins Y]} {
    set driver([net [dict get $pins Y]]) [list inverter [pin_net $pins A] $name]
  } elseif {[regexp {^s?dlclkp} $cell] && [dict exists $pins GCLK]} {
    set driver([net [dict get $pins GCLK]]) [list gate [pin_net $pins CLK] $name]
  } else {
    foreach pin {X Y Q Q_N GCLK HI LO} {
      if {[dict exists $pins $pin]} { set driver([net [dict get $pins $pin]]) [list other $name $cell] }
    }
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

# Find the clock port and edge of every scan flop
proc clock_of {start} {
  set inverted 0
  set net $start
  for {set step 0} {$step < 200} {incr step} {
    if {$net in {pclk ring_clk}} {
      return [expr {$inverted ? "$net falling" : $net}]
    }
    if {![info exists ::driver($net)]} { return "undriven $net" }
    lassign $::driver($net) kind input
    switch $kind {
      buffer - gate { set net $input }
      inverter { set net $input; set inverted [expr {!$inverted}] }
      default { return "logic at $net" }
    }
  }
  return "loop at $start"
}

set domain_count [dict create]
foreach flop $scan_flops {
  set domain($flop) [clock_of $flop_clk($flop)]
  dict incr domain_count $domain($flop)
}
dict for {clock count} $domain_count {
  puts "scan_chains: $count scan flops on $clock"
  if {$clock ni {pclk ring_clk}} { fail "$count scan flops clocked from $clock" }
}

# Trace each chain backwards from scan_out to scan_in
set lengths {}
dict for {chain clock} $chain_clocks {
  set scan_in [net "scan_in\[$chain\]"]
  set net [net "scan_out\[$chain\]"]
  set members {}
  set broken ""
  while {$net ne $scan_in} {
    if {![info exists driver($net)]} {
      set broken "net $net has no driver"
      break
    }
    lassign $driver($net) kind input
    if {$kind eq "buffer"} {
      set net $input
    } elseif {$kind eq "flop"} {
      if {[info exists seen($input)] && $seen($input) == $chain} {
        set broken "loop at $input"
        break
      }
      set seen($input) $chain
      lappend members $input
      set net $flop_scd($input)
    } else {
      set broken "net $net is driven by $kind [lrange $driver($net) 1 end]"
      break
    }
  }
  set length [llength $members]
  if {$broken ne ""} {
    fail "chain $chain broken after $length flops from scan_out: $broken"
    lappend lengths 0
    continue
  }
  if {$length == 0} { fail "chain $chain holds no flops" }
  set strangers 0
  foreach member $members {
    lappend chain_of($member) $chain
    if {$domain($member) ne $clock} { incr strangers }
  }
  if {$strangers > 0} { fail "chain $chain holds $strangers flops not clocked by $clock" }
  puts "scan_chains: chain $chain on $clock, $length flops, scan_in\[$chain\] to [lindex $members end], scan_out\[$chain\] from [lindex $members 0]"
  lappend lengths $length
}

# Check that the chains hold every scan flop exactly once
set missing 0
set repeated 0
foreach flop $scan_flops {
  if {![info exists chain_of($flop)]} {
    if {$missing == 0} { puts "scan_chains: first flop in no chain: $flop" }
    incr missing
  } elseif {[llength $chain_of($flop)] > 1} {
    incr repeated
  }
}
set total 0
foreach length $lengths { incr total $length }
puts "scan_chains: [llength $scan_flops] scan flops, $total in chains, $missing in no chain, $repeated in more than one"
if {$missing > 0 || $repeated > 0 || $total != [llength $scan_flops]} {
  fail "the chains do not hold every scan flop exactly once"
}

if {$errors > 0} {
  puts "scan_chains: FAIL, $errors errors"
  exit 1
}

# Write the lengths for the testbench
set handle [open $lengths_file w]
puts $handle "// Generated by scripts/scan_chains.tcl from $netlist"
puts $handle "localparam bit \[127:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {string cat "16'd" $length}] {, }]};"
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $handle
puts "scan_chains: PASS, lengths written to $lengths_file"
