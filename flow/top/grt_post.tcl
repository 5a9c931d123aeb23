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
