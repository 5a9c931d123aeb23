# Before detailed routing
# Global routing had M8 in its range with no capacity (grt_pre.tcl); the
# router reads its layers from the database, so the range goes back to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
