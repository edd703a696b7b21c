# Core outline from the synthesized area

source $::env(FLOW_DIR)/geometry.tcl
source $::env(TECH_DIR)/tech.tcl

# Sum the standard-cell area with every flop at its scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $::tech_scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $::tech_scan_twins [$master getName]]]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$cell_area <= 0} {
  error "floorplan: no standard-cell area found in the netlist"
}

# Size the core and leave a margin to the die edge on the site and row grids
lassign [floorplan::core_size $cell_area] core_width core_height clamped
set margin_x [expr {22 * $floorplan::site_width}]
set margin_y [expr {4 * $floorplan::row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan: %.0f um2 of cells (%d flops at scan size), core %.2f x %.2f um" \
  $cell_area $flops $core_width $core_height]
if {$clamped} {
  puts "Warning: floorplan: the macro arrangement sets the core; utilization will be under [expr {100 * $floorplan::target_utilization}]%"
}
