# Bank floorplan check: openroad -exit check_floorplan.tcl, with BANK_ODB and BANK_VARS set
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc check {} {
    foreach name {BANK_ODB BANK_VARS} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "$name is not set to a readable file"
        }
    }

    # flow settings
    uplevel #0 [list source $::env(BANK_VARS)]
    foreach name {BANK_UTILIZATION BANK_BAND_MIN MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
        if {![info exists ::env($name)]} {
            error "$name is missing from $::env(BANK_VARS)"
        }
    }
    if {abs($::env(BANK_UTILIZATION) - 53.0) > 1.0} {
        fail "flow utilization is $::env(BANK_UTILIZATION)%, not 53% within 1 point"
    }
    if {$::env(BANK_BAND_MIN) < 10.0} {
        fail "flow allows a central band of $::env(BANK_BAND_MIN) um, under 10 um"
    }
    if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
        fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
    }

    read_db $::env(BANK_ODB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block in $::env(BANK_ODB)"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # outline
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set aspect [expr {$width / $height}]
    puts [format "outline %.3f x %.3f um, aspect %.3f" $width $height $aspect]
    if {$aspect < 1.8 || $aspect > 2.2} {
        fail [format "aspect ratio %.3f outside 1.8 to 2.2" $aspect]
    }

    # macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {\[(\d+)} [$inst getName] -> number]} {
                error "no macro number in [$inst getName]"
            }
            lappend macros [list $number $inst]
        }
    }

    # starting utilization
    # The target is the floorplan's, so it is measured on 2_floorplan.odb
    # beside the checked database, before placement adds its port and repair
    # buffers. Taps, end caps, fill and decap cells are left out.
    set floorplan_path [file join [file dirname $::env(BANK_ODB)] 2_floorplan.odb]
    if {![file readable $floorplan_path]} {
        error "no $floorplan_path beside $::env(BANK_ODB)"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set floorplan_core [$floorplan_block getCoreArea]
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {[string match ENDCAP* [$master getType]]
                || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
    puts [format "starting utilization %.2f%%" $utilization]
    if {abs($utilization - 53.0) > 1.0} {
        fail [format "starting utilization %.2f%%, not 53%% within 1 point" $utilization]
    }

    # macro rows and orientation
    set macros [lsort -integer -index 0 $macros]
    set count [llength $macros]
    if {$count == 0} {
        error "no macros in the database"
    }
    if {$count <= 8} {
        set rows [list south $macros]
    } else {
        set half [expr {$count / 2}]
        set rows [list south [lrange $macros 0 [expr {$half - 1}]] north [lrange $macros $half end]]
    }
    set south_top {}
    set north_bottom {}
    foreach {side row} $rows {
        set index 0
        set last_x -1
        foreach entry $row {
            set inst [lindex $entry 1]
            set box [$inst getBBox]
            set orient [expr {$index % 2 ? "R0" : "MY"}]
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] is [$inst getOrient], planned $orient"
            }
            if {$side eq "south" && [$box yMin] != [$core yMin]} {
                fail "[$inst getName] is not on the south edge"
            }
            if {$side eq "north" && [$box yMax] != [$core yMax]} {
                fail "[$inst getName] is not on the north edge"
            }
            if {[$box xMin] <= $last_x} {
                fail "[$inst getName] is out of order in the $side row"
            }
            if {![$inst isFixed]} {
                fail "[$inst getName] is not fixed"
            }
            set last_x [$box xMin]
            if {$side eq "south"} {
                lappend south_top [$box yMax]
            } else {
                lappend north_bottom [$box yMin]
            }
            incr index
        }
    }
    if {[llength $north_bottom]} {
        set band [expr {double([tcl::mathfunc::min {*}$north_bottom] - [tcl::mathfunc::max {*}$south_top]) / $dbu}]
        puts [format "central band %.2f um" $band]
        if {$band < 10.0} {
            fail [format "central band %.2f um, under 10 um" $band]
        }
    }

    # Macro halos
    # Taps and endcaps are held to the halo as well, because tapcell cuts the
    # rows by the same halo.
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    set halos {}
    foreach entry $macros {
        set macro [lindex $entry 1]
        set box [$macro getBBox]
        lappend halos [list [$macro getName] $box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set in_halo 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach halo $halos {
            lassign $halo macro macro_box x0 y0 x1 y1
            if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
                continue
            }
            if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]
                && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
                fail "[$inst getName] overlaps $macro"
            } else {
                fail "[$inst getName] is inside the halo of $macro"
            }
            incr in_halo
            break
        }
    }
    puts [format "%d cells on macros or in their halos of %.2f x %.2f um" $in_halo $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

    # pins
    set east_ports {ft_sc_out ft_dr_in}
    set pins 0
    set west_y {}
    set east_y {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set boxes {}
        foreach pin [$bterm getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
        if {![llength $boxes]} {
            fail "$name has no pin shape"
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        regexp {^([a-z_]+)} $name -> port
        set side [expr {$port in $east_ports ? "east" : "west"}]
        set edge_x [expr {$side eq "east" ? [$die xMax] : [$die xMin]}]
        if {[$box xMin] != $edge_x && [$box xMax] != $edge_x} {
            fail "$name is not on the $side edge"
        }
        if {$layer ni {M4 M6}} {
            fail "$name is on $layer, not M4 or M6"
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$side eq "east"} {
            dict set east_y $name $y
        } else {
            dict set west_y $name $y
        }
        incr pins
    }
    puts "$pins signal pins"

    # Slot k leaving east lines up with slot k-1 entering west.
    set word 0
    while {[dict exists $west_y "sc_in\[$word\]"]} {
        incr word
    }
    foreach {out in own width} [list ft_sc_out ft_sc_in sc_in $word ft_dr_in ft_dr_out dr_out 33] {
        for {set bit 0} {$bit < 3 * $width} {incr bit} {
            set slot [expr {$bit / $width + 1}]
            set lane [expr {$slot == 1 ? "$own\[[expr {$bit % $width}]\]" : "$in\[[expr {$bit - $width}]\]"}]
            if {![dict exists $east_y "$out\[$bit\]"] || ![dict exists $west_y $lane]} {
                fail "$out\[$bit\] or $lane has no pin"
            } elseif {[dict get $east_y "$out\[$bit\]"] != [dict get $west_y $lane]} {
                fail "$out\[$bit\] does not line up with $lane"
            }
        }
    }
}

if {[catch check message]} {
    puts "FAIL cannot check: $message"
    exit 1
}
if {[llength $failures]} {
    puts "floorplan check failed: [llength $failures] faults"
    exit 1
}
puts "floorplan check passed"
exit 0
