# Global route set-up

source $::env(FLOW_DIR)/padding.tcl

# Reserve part of each layer for detailed routing
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Let the incremental routes accept overflow too while the pass allows it
# ORFS passes GLOBAL_ROUTE_ARGS to the first route only, and its later incremental route after
# power recovery stops on the overflow that the first one accepted.
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && [info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    stock_global_route {*}$args
  }
}

# With STAGE_MARGINS=1, repair after global route to that stage's setup margin
if {[env_var_equals STAGE_MARGINS 1]} {
  source $::env(FLOW_DIR)/stage_margins.tcl
  set ::env(SETUP_SLACK_MARGIN) $stage_margin(grt)
  puts "global_route: setup margin $::env(SETUP_SLACK_MARGIN) ns (STAGE_MARGINS)"
}
