# Before the clock tree
# As in the bank: the tree is estimated on M5, and the drain FIFO's clock
# gates come off clk, to be hung on the register tree's leaves afterwards
# (the tree builder would give them a macro tree with the banks).
source $::env(TOP_ROOT)/flow/scripts/bank_cts_pre.tcl
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl
