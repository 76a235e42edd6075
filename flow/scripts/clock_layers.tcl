# Clock nets on M4 and above
# The platform sets the clock layer range at floorplan, and it does not reach
# the global-route step. Global route applies it to the clock tree's inner
# nets only: without it the trunk group nets ran on M2 and M3 and gave 94 ps
# of wire delay at FF (run r22). Leaf nets stay on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
