# Timing repair after the clock tree
# The ports' budgets count from the registers' mean clock arrival, which
# only the built tree gives. We read the SDC again with the tree marked
# built, and repair setup and hold then (SKIP_CTS_REPAIR_TIMING is set).
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
