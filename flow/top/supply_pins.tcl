# Supply pins on the M9 straps only
# pdngen also gives the supply pin a shape wherever a rail or strap meets
# the die edge, on M1, M2 and M8. We rebuild the pin from its M9 shapes. The
# supply ports must keep a pin of some kind, or the pin placer puts them on
# an edge like signals.
proc ::top_supply_pins {} {
    set block [ord::get_db_block]
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set shapes {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m9} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {$shapes eq ""} {
            error "supply_pins.tcl: $net_name has no M9 strap"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin $m9 {*}$shape
        }
        $bpin setPlacementStatus FIRM
        puts "supply_pins.tcl: $net_name pin on [llength $shapes] M9 straps"
    }
}
