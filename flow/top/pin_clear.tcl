# Gradient pins clear of the power straps
# Where an M7 strap ends on the notch's edge, its via stack down to the rail
# on that edge fills M3 to M6 under the strap, and a gradient pin in that
# stretch can't be reached without a short (runs record top-route-02, run
# 3: 15 of 23 violations). Such a pin moves to the next free track along its
# edge, past the edge's last pin, clear of every strap. The hook after the
# power grid and the ECO both call this. It returns the pins it moved.
proc ::top_clear_gradient_pins {plan clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[ord::get_db_tech] findLayer M7]
    set bloat [expr {round($clearance * $dbu)}]
    lassign [dict get $plan edges gradient segments] upright lower
    set edge_y2 [lindex $upright 3]
    set edge_x2 [lindex $lower 2]
    set pin_length 0.192
    set pin_width 0.024
    set step [expr {round(0.096 * $dbu)}]

    # straps
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {$straps eq ""} {
        error "pin_clear.tcl: no M7 strap in the database"
    }
    # A pin keeps the clearance from a strap along its edge and 0.5 um
    # across it, so that its route into the elbow passes no via stack.
    set across [expr {round(0.5 * $dbu)}]
    set on_strap {{straps bloat across layer x1 y1 x2 y2} {
        if {$layer eq "M5"} {
            set bloat_x $bloat
            set bloat_y $across
        } else {
            set bloat_x $across
            set bloat_y $bloat
        }
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$x1 - $bloat_x < $sx2 && $x2 + $bloat_x > $sx1 && $y1 - $bloat_y < $sy2 && $y2 + $bloat_y > $sy1} {
                return 1
            }
        }
        return 0
    }}

    # gradient pins by edge
    # M4 pins stand on the notch's upright edge and step upward, M5 pins on
    # its lower edge and step rightward.
    set pins [dict create M4 {} M5 {}]
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern [dict get $plan edges gradient patterns] {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBoxes]
        set box [lindex $box 0]
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pins $layer]} {
            error "pin_clear.tcl: gradient pin [$bterm getName] on $layer"
        }
        dict lappend pins $layer [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set moved {}
    foreach layer {M4 M5} {
        set along [dict get {M4 2 M5 1} $layer]
        set last 0
        set blocked {}
        foreach pin [dict get $pins $layer] {
            set last [expr {max($last, [lindex $pin $along])}]
            if {[apply $on_strap $straps $bloat $across $layer {*}[lrange $pin 1 4]]} {
                lappend blocked $pin
            }
        }
        foreach pin $blocked {
            lassign $pin name x1 y1 x2 y2
            while 1 {
                set last [expr {$last + $step}]
                if {$layer eq "M5"} {
                    set box [list $last $y1 [expr {$last + $x2 - $x1}] $y2]
                } else {
                    set box [list $x1 $last $x2 [expr {$last + $y2 - $y1}]]
                }
                if {![apply $on_strap $straps $bloat $across $layer {*}$box]} {
                    break
                }
            }
            lassign $box bx1 by1 bx2 by2
            if {($layer eq "M5" && $bx2 > $edge_x2 * $dbu) || ($layer eq "M4" && $by2 > $edge_y2 * $dbu)} {
                error "pin_clear.tcl: no free track left on the $layer edge for $name"
            }
            set center_x [expr {($bx1 + $bx2) / 2.0 / $dbu}]
            set center_y [expr {($by1 + $by2) / 2.0 / $dbu}]
            if {$layer eq "M5"} {
                set size [list $pin_width $pin_length]
            } else {
                set size [list $pin_length $pin_width]
            }
            place_pin -pin_name $name -layer $layer -pin_size $size -location [list $center_x $center_y]
            puts [format "pin_clear.tcl: %s moved off a strap to (%.3f, %.3f)" $name $center_x $center_y]
            lappend moved $name
        }
    }

    # check
    foreach layer {M4 M5} {
        foreach pin [dict get $pins $layer] {
            set box [lindex [[lindex [[$block findBTerm [lindex $pin 0]] getBPins] 0] getBoxes] 0]
            if {[apply $on_strap $straps $bloat $across $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                error "pin_clear.tcl: [lindex $pin 0] still lies on a strap"
            }
        }
    }
    return $moved
}
