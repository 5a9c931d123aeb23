# Legalizer reach
# Repair and the tree put buffers on long nets where the line runs, often
# over a bank, and the legalizer must carry them to the nearest channel, up
# to half a bank away. Its default reach is about 27 um, so every
# detailed_placement of the session gets 160 um across and 80 um up.
if {[info commands ::orfs_detailed_placement] eq ""} {
    rename ::detailed_placement ::orfs_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {160 80}
        }
        ::orfs_detailed_placement {*}$args
    }
}
