# After global routing
# M8 is in the global router's range only to keep M7 open over the banks
# (grt_pre.tcl). No guide may use it: the top routes signals to M7.
set block [ord::get_db_block]
set on_m8 0
set first ""
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M8"} {
            incr on_m8
            if {$first eq ""} {
                set first [$net getName]
            }
        }
    }
}
if {$on_m8 > 0} {
    error "grt_post.tcl: $on_m8 global-route guides on M8, first on net $first"
}
puts "grt_post.tcl: no guide on M8"

# Overflow left at the end
# Global routing runs with -allow_congestion (config.mk). What it may leave
# is overflow in gcells with no capacity at all (the gcells inside a bank's
# edge that hold its pins, reached by one step in from the channel, which
# detailed routing makes directly) and a few gcells one track short. More
# than 50 where there is capacity, or 300 in all, is real congestion and
# stops the run.
set report $::global_route_congestion_report
set zero 0
set real 0
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set entries [regexp -all -inline {capacity:(\d+) usage:(\d+) overflow:(\d+)} $text]
    if {[string length [string trim $text]] > 0 && ![llength $entries]} {
        error "grt_post.tcl: $report has no entry that parses"
    }
    foreach {- capacity usage overflow} $entries {
        if {$capacity == 0} {
            incr zero $overflow
        } else {
            incr real $overflow
        }
    }
}
if {$real > 50 || $real + $zero > 300} {
    error "grt_post.tcl: overflow $real where there is capacity and $zero in gcells with none ($report)"
}
puts "grt_post.tcl: overflow $real where there is capacity and $zero in gcells with none"
