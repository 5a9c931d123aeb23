# After the clock tree
# Hold repair on the top's scan links between clock branches needs more
# buffers than repair_timing allows by default (20% of the cells), so the
# repair after the tree may add up to 40%.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -max_buffer_percent 40 {*}$args
    }
}
source $::env(TOP_ROOT)/flow/top/clock_plan.tcl
source $::env(TOP_ROOT)/flow/scripts/cts_repair.tcl
