# ORFS settings of the bank partition from the clock tree on. Kept apart
# from config.mk, whose content decides when synthesis runs again.

# clock tree
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 and
# up, so the hook estimates it on M5. The ports' budgets count from the
# tree's mean arrival, so the hook after the tree reads the SDC again and
# repairs then, in place of the stock repair.
export PRE_CTS_TCL = $(BANK_ROOT)/flow/scripts/bank_cts_pre.tcl
export POST_CTS_TCL = $(BANK_ROOT)/flow/scripts/bank_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC = $(BANK_ROOT)/constraints/gsu_bank.sdc
export CTS_BUF_DISTANCE = 60

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(BANK_ROOT)/flow/scripts/bank_grt_pre.tcl
# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so the block keeps 10 ps. At 20 ps, 1,350 endpoints (about one a
# flop) took 1,733 hold buffers after the tree.
export HOLD_SLACK_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 0
