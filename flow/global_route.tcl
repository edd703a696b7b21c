# Global route set-up

source $::env(FLOW_DIR)/padding.tcl

# Reserve part of each layer for detailed routing
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
