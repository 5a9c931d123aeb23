# Legalizer reach and fence members
# Repair and the tree put buffers on long nets where the line runs, often
# over a bank, and the legalizer must carry them to the nearest channel, up
# to half a bank away. Its default reach is about 27 um, so every
# detailed_placement of the session gets 160 um across and 80 um up.
#
# Clock and repair buffers join no fence, and a fence is exclusive, so the
# legalizer used to push every buffer that the tree or repair put inside
# one out to its border. In the drain FIFO the row trees' buffers went
# there, the rows' clocks arrived 250 ps after the collection register's
# and hold repair then filled the elbow's corner with buffers (runs record
# top-route-02). Before each detailed_placement, an unfenced cell that sits
# inside a fence joins it.
proc ::top_join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] != 1} {
            error "dpl_reach.tcl: fence [$region getName] has [llength $groups] groups"
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
                || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "dpl_reach.tcl: $joined unfenced cells inside fences joined them"
}

if {[info commands ::orfs_detailed_placement] eq ""} {
    rename ::detailed_placement ::orfs_detailed_placement
    proc ::detailed_placement {args} {
        ::top_join_fences
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {160 80}
        }
        ::orfs_detailed_placement {*}$args
    }
}
