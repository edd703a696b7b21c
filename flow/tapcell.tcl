# Tap cells

source $::env(FLOW_DIR)/geometry.tcl

# Cut rows around each macro at its halo, then tap every row
tapcell \
  -distance $floorplan::tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan::halo \
  -halo_width_y $floorplan::halo
