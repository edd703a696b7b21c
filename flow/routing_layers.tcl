# Routing layers

# Signals and clocks stay on met1 to met4; met5 carries the supply only.
# Layer adjustments are set just before global routing, where the placer can't read them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
