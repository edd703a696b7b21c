# Far pixel port registers beside their ports

# Move each pixel port register that global placement left far from its port, with the
# buffers between them, to its port's row, at the median distance from the west edge of the
# other pixel port registers; detailed placement legalizes them. The global placer leaves a
# register whose output also feeds logic elsewhere at the centre of its loads: on the release
# run the pix_out_eol and pix_out_sof registers stood 1.26 mm from their ports, which spent
# their output budget in wire, and the pixel clock branch that serves these registers
# (pixel_clock.tcl) spread over 1.2 mm with slow leaf edges. The internal loads of a moved
# register become one long net, which the placement repair buffers; those paths have the
# whole pclk period. Moving every pixel port register and port buffer into a strip beside the
# ports (run route-3, first start) congested that strip, and global routing stopped
# (GRT-0232) once the antenna repair had added its diodes there.

# A path is far when its register lies more than this from its port (Manhattan, um)
set port_register_far 500.0
# Moved output port buffers stand this far inside the core edge (um)
set port_buffer_offset 4.0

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

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match pix_* [$bterm getName]]} { lappend ports [$bterm getName] }
}
set ports [lsort -dictionary $ports]

# Each port's path and its register's distance from the port
set paths {}
set near_offsets {}
set skipped {}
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
  lassign [[lindex $cells end] getLocation] register_x register_y
  set distance [expr {(abs($register_x - [$pin_box xMin]) + abs($register_y - $y)) / double($dbu)}]
  lappend paths [list $name $cells $y $distance]
  if {$distance <= $port_register_far} { lappend near_offsets [expr {$register_x - [$core xMin]}] }
}
if {[llength $paths] == 0} { error "port_registers: no pixel port register found" }
if {[llength $near_offsets] == 0} { error "port_registers: every pixel port register is far from its port" }
set near_offsets [lsort -integer $near_offsets]
set register_offset [lindex $near_offsets [expr {[llength $near_offsets] / 2}]]

# Move the far ones: the register to the median offset and the buffers of an output beside
# the port; an input's port buffer already stands by its port (place_iop)
set moved 0
set moved_paths {}
foreach path $paths {
  lassign $path name cells y distance
  if {$distance <= $port_register_far} continue
  set output [expr {[[$block findBTerm $name] getIoType] eq "OUTPUT"}]
  foreach cell $cells {
    if {[$cell isFixed]} continue
    set register [expr {$cell eq [lindex $cells end]}]
    if {!$register && !$output} continue
    set offset [expr {$register ? $register_offset : round($port_buffer_offset * $dbu)}]
    set height [[$cell getMaster] getHeight]
    set cell_y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $cell setLocation [expr {[$core xMin] + $offset}] $cell_y
    incr moved
  }
  lappend moved_paths [format "%s (%.0f um)" $name $distance]
}
puts [format "port_registers: %d of %d pixel port paths far from their ports, %d cells moved, registers to %.1f um from the edge" \
  [llength $moved_paths] [llength $paths] $moved [expr {$register_offset / double($dbu)}]]
if {[llength $moved_paths] > 0} { puts "port_registers: moved [join $moved_paths {, }]" }
if {[llength $skipped] > 0} {
  puts "port_registers: [llength $skipped] pixel ports without a single register path, such as [lindex $skipped 0]"
}
