# Before global routing
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl

# Routing layers
# The global router closes a layer over a hardened block when the block
# obstructs the layer below it and no routing layer lies above it. With M7
# the last layer, M7 over every bank had no capacity: a probe of the
# clock-tree database found no M7 guide over u_bank_v0, and the west arm's
# buses, which the floorplan runs over the banks on M7, all crowded into
# the spine (27,051 overflow after two iterations; 10,275 with M7 open).
# M8 therefore joins the global router's range with no capacity, so that no
# guide uses it and M7 stays open over the banks. Detailed routing keeps to
# MAX_ROUTING_LAYER (M7), and grt_post.tcl fails the run if a guide lies on
# M8.
set top_layer $::env(MAX_ROUTING_LAYER)
if {$top_layer ne "M7"} {
    error "grt_pre.tcl: written for M7 as the last routing layer, not $top_layer"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
# At the platform's 25% adjustment, 216 overflow remained after 30
# iterations, at 15% 78, nearly all in gcells inside the banks' pin edges.
# On the grid of runs/top-grid-01.rst, 15% left one overflow at the foot of
# the west spine and 10% none (TOP_GRT_ADJUST in config.mk).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M7 $::env(TOP_GRT_ADJUST)
set_global_routing_layer_adjustment M8 1.0

# A report left by an earlier run would be read as this run's (grt_post.tcl)
file delete -force $::global_route_congestion_report

# Keep-outs at the ends of the banks' M6 straps
# Each bank's M6 supply straps run to its edges. On run 5 a top signal wire
# on M6 ended against the end of u_bank_v0's VSS strap at the bank's edge,
# which the router took for no conflict and DRC read as a short and an M6
# bend. A small M6 obstruction outside the edge at every strap end keeps
# the top's wires two pitches off the strap's end and one off its sides.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pitch [$m6 getPitch]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        error "grt_pre.tcl: [$inst getName] is $orient, written for R0 and MY"
    }
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m6} continue
                set y1 [expr {[$box yMin] + [$shape yMin] - $pitch}]
                set y2 [expr {[$box yMin] + [$shape yMax] + $pitch}]
                foreach {local side} [list [$shape xMin] low [$shape xMax] high] {
                    if {($side eq "low" && $local != 0) || ($side eq "high" && $local != $width)} continue
                    # MY puts the master's low edge on the right.
                    set right [expr {($side eq "high") != ($orient eq "MY")}]
                    if {$right} {
                        set rect [list [$box xMax] $y1 [expr {[$box xMax] + 2 * $pitch}] $y2]
                    } else {
                        set rect [list [expr {[$box xMin] - 2 * $pitch}] $y1 [$box xMin] $y2]
                    }
                    if {$rect ni $keepouts} {
                        odb::dbObstruction_create $block $m6 {*}$rect
                        lappend keepouts $rect
                    }
                }
            }
        }
    }
}
puts "grt_pre.tcl: [llength $keepouts] M6 keep-outs at the banks' strap ends"
