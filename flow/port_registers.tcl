# Pixel port registers beside their ports

# Move each pixel port's register, and the buffers between it and the port, to the port's row just
# inside the west edge, after global placement; detailed placement legalizes them. The global
# placer leaves a register whose output also feeds logic elsewhere at the centre of its loads:
# on the release run the pix_out_eol and pix_out_sof registers stood 1.26 mm from their ports,
# which spent their output budget in wire, and the pixel clock branch that serves these
# registers (pixel_clock.tcl) spread over 1.2 mm with slow leaf edges. The internal loads of a
# moved register become one long net, which the placement repair buffers; those paths have the
# whole pclk period.

# Columns just inside the core edge: port buffers first, registers behind them
set port_buffer_offset 4.0
set port_register_offsets {14.0 24.0 34.0}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# The cells from a port to its register: buffers and inverters with one input, at most six deep
proc port_path {bterm} {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend next $iterm }
    }
    # An input that fans out before its register has no single path
    if {[llength $next] != 1} { return {} }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] isBlock]} { return {} }
    lappend cells $inst
    if {[$inst findITerm CLK] ne "NULL"} { return $cells }
    set pin [$inst findITerm [expr {$output ? "A" : "X"}]]
    if {$pin eq "NULL"} { set pin [$inst findITerm [expr {$output ? "A" : "Y"}]] }
    if {$pin eq "NULL"} { return {} }
    set net [$pin getNet]
  }
  return {}
}

set moved 0
set skipped {}
set index 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match pix_* [$bterm getName]]} { lappend ports [$bterm getName] }
}
set ports [lsort -dictionary $ports]
foreach name $ports {
  set bterm [$block findBTerm $name]
  set cells [port_path $bterm]
  if {[llength $cells] == 0} {
    lappend skipped $name
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] > [$core xMin]} {
    error "port_registers: $name is not on the west edge"
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set register [lindex $cells end]
  set offsets [concat [lrepeat [expr {[llength $cells] - 1}] $port_buffer_offset] \
    [list [lindex $port_register_offsets [expr {$index % [llength $port_register_offsets]}]]]]
  foreach cell $cells offset $offsets {
    if {[$cell isFixed]} continue
    set height [[$cell getMaster] getHeight]
    set cell_y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $cell setLocation [expr {[$core xMin] + round($offset * $dbu)}] $cell_y
    incr moved
  }
  incr index
}
puts "port_registers: $moved cells of $index pixel port paths moved beside their ports"
if {[llength $skipped] > 0} {
  puts "port_registers: [llength $skipped] pixel ports without a single register path, such as [lindex $skipped 0]"
}
if {$index == 0} { error "port_registers: no pixel port register found" }
