# Global routing layers
# Placement spreads the cells against a 12% margin on every layer
# (bank_fastroute.tcl). After the tree and the hold buffers, that margin left
# M6 overflowed (7,623 after three iterations, GRT-0704 asking for 8%). At
# 8% the bank routes globally with no overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.08
