# Clock nets on M4 and above
# The platform's clock layer range is set at floorplan and does not reach
# the global-route step, so leaf nets in the crowded middle of the spine were
# routed on M2 and M3, whose resistance gave 97 ps of clock slew at typical
# (run r17).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
