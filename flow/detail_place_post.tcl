# After detailed placement

# Global placement and the placement optimizer leave a few cells in the routing-only channels.
# Legalize once more with a hard blockage over each soft one, so that those cells move out, then
# remove the hard twins: the taps stay in the channel rows, and repair buffers may go there later.
set block [ord::get_db_block]
set twins {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend twins [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach twin $twins {
  odb::dbBlockage_destroy $twin
}
estimate_parasitics -placement
