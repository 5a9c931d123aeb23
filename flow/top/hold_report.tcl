# Hold buffers of a top database by region, their chains by source and
# sink, and the cell cover of the elbow's corner
# openroad -no_splash -exit flow/top/hold_report.tcl with HOLD_DB and HOLD_TOP (chain groups shown) set
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set elbow_east 0
set elbow_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] eq "u_bank_h0"} {
        set elbow_east [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
    if {[[$inst getMaster] isBlock] && [$inst getName] eq "u_bank_v0"} {
        set elbow_north [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
}
if {$elbow_east == 0 || $elbow_north == 0} {
    error "hold_report.tcl: no u_bank_h0 or u_bank_v0"
}

# the corner: the elbow's north-east 37 by 16 um, under the gradient pins
set corner [list [expr {$elbow_east - 37.0}] [expr {$elbow_north - 16.4}] $elbow_east $elbow_north]

proc region_of {x y} {
    global corner elbow_east elbow_north
    lassign $corner x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return corner
    }
    if {$x <= $elbow_east && $y <= $elbow_north} {
        return elbow
    }
    return [expr {$x <= $elbow_east ? "west arm" : "south arm"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
        }
    }
    return NULL
}

proc group_of {name} {
    set group [lindex [split $name /] 0]
    regsub {_[0-9]+$} $group {} group
    return $group
}

set regions {}
set chains {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    lassign [$inst getLocation] x y
    dict incr regions [region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # each chain once, from its first buffer
    set driver [input_driver $inst]
    if {$driver ne "NULL" && [string match hold* [$driver getName]]} continue
    set source [expr {$driver eq "NULL" ? "port" : [group_of [$driver getName]]}]
    set current $inst
    set sink "-"
    for {set step 0} {$step < 200} {incr step} {
        set next NULL
        foreach iterm [[output_net $current] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                set next $load
            } else {
                set sink [group_of [$load getName]]/[[$iterm getMTerm] getName]
            }
        }
        if {$next eq "NULL"} break
        set current $next
    }
    dict incr chains "$source to $sink"
}

# cover of the corner by cells
lassign $corner x1 y1 x2 y2
set area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set left [expr {max($x1, double([$box xMin]) / $dbu)}]
    set right [expr {min($x2, double([$box xMax]) / $dbu)}]
    set bottom [expr {max($y1, double([$box yMin]) / $dbu)}]
    set top [expr {min($y2, double([$box yMax]) / $dbu)}]
    if {$right > $left && $top > $bottom} {
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
}

puts "hold buffers: $total"
dict for {region count} $regions {
    puts [format "  %-10s %6d" $region $count]
}
puts [format "corner (%.2f, %.2f) to (%.2f, %.2f): cells cover %.1f%%" $x1 $y1 $x2 $y2 \
    [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
puts "hold chains by source and sink, the most:"
set shown 0
foreach {chain count} [lsort -stride 2 -index 1 -integer -decreasing $chains] {
    puts [format "  %6d  %s" $count $chain]
    if {[incr shown] == $::env(HOLD_TOP)} break
}
