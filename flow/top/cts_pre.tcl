# Before the clock tree
# The tree is estimated on M5, as in the bank. The drain FIFO's clock gates
# stay on clk: each drives a row of 257 flops and needs the tree built below
# it, which the tree builder does only for a gate it reaches.
set_wire_rc -clock -layer M5
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl
