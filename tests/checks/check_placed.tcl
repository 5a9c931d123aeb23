# Placed-database check: openroad -exit check_placed.tcl, with PLACED_ODB set
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
    puts "FAIL PLACED_ODB is not set to a readable database"
    exit 2
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no block in $::env(PLACED_ODB)"
    exit 2
}
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]

# macros: placed, fixed, inside the die, on the grid, apart
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macro_boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every power and ground pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
if {$supply_pins == 0} {
    fail "no supply pins found"
}

# A scan path is followed back through buffers and inverters. Only the scan
# enable counts the inversions, because the chain inverts at every flop anyway.
proc scan_source {net} {
    set inversions 0
    set seen {}
    while {$net ne "NULL"} {
        if {[dict exists $seen $net]} {
            return [list loop "a loop of buffers at [$net getName]" $inversions]
        }
        dict set seen $net 1
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                lappend drivers [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list pin $iterm]
            }
        }
        if {[llength $drivers] != 1} {
            return [list net "net [$net getName] with [llength $drivers] drivers" $inversions]
        }
        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} {
            return [list port $driver $inversions]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB|INV|CKINVDC)} [$master getName]]} {
            return [list pin $driver $inversions]
        }
        if {[string match *INV* [$master getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list none "no net" $inversions]
}

proc describe {source} {
    lassign $source kind item inversions
    switch $kind {
        port {set text "port $item"}
        pin {set text "[[$item getInst] getName]/[[$item getMTerm] getName]"}
        default {set text $item}
    }
    if {$inversions % 2} {
        append text ", inverted"
    }
    return $text
}

# Long lists print their first ten entries and a count.
proc fail_each {what messages} {
    foreach message [lrange $messages 0 9] {
        fail $message
    }
    if {[llength $messages] > 10} {
        fail "[expr {[llength $messages] - 10}] more $what"
    }
}

proc check_scan {block} {
    foreach name {scan_in scan_out scan_en} {
        if {[$block findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
    }

    # scan flops and clock gates, and no other flop
    set flops {}
    set gates {}
    set non_scan {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* $master_name]} {
            lappend gates $inst
            continue
        }
        if {[string match SDFH* $master_name]} {
            lappend flops $inst
            continue
        }
        set clocked [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            lappend non_scan "[$inst getName] is a $master_name, not an SDFH scan flop"
        }
    }
    fail_each "sequential cells that are not SDFH scan flops" $non_scan
    if {![llength $flops]} {
        error "no scan flops"
    }

    # links
    set sinks {}
    foreach flop $flops {
        lappend sinks [$flop getName] [[$flop findITerm SI] getNet]
    }
    lappend sinks scan_out [[$block findBTerm scan_out] getNet]
    set predecessor {}
    set successors {}
    set unlinked {}
    foreach {sink net} $sinks {
        set source [scan_source $net]
        lassign $source kind item
        if {$kind eq "port" && $item eq "scan_in"} {
            set from scan_in
        } elseif {$kind eq "pin" && [[$item getMTerm] getName] eq "QN"
                  && [string match SDFH* [[[$item getInst] getMaster] getName]]} {
            set from [[$item getInst] getName]
        } else {
            dict set unlinked $sink [describe $source]
            continue
        }
        dict set predecessor $sink $from
        dict lappend successors $from $sink
    }
    dict for {from to} $successors {
        if {[llength $to] > 1} {
            fail "scan chain forks at $from into [llength $to] links ([join [lrange $to 0 1] {, }])"
        }
    }

    # the chain from scan_in, and back from scan_out where it stops
    set on_chain {}
    set node scan_in
    while {[dict exists $successors $node] && [llength [dict get $successors $node]] == 1} {
        set node [lindex [dict get $successors $node] 0]
        if {$node eq "scan_out" || [dict exists $on_chain $node]} {
            break
        }
        dict set on_chain $node 1
    }
    set length [dict size $on_chain]
    set complete [expr {$node eq "scan_out"}]
    if {!$complete} {
        set tail {}
        set head scan_out
        while {[dict exists $predecessor $head]} {
            set head [dict get $predecessor $head]
            if {$head eq "scan_in" || [dict exists $tail $head]} {
                break
            }
            dict set tail $head 1
        }
        if {$head eq "scan_in"} {
            set complete 1
            set on_chain $tail
        } else {
            set drive [expr {[dict exists $unlinked $head] ? [dict get $unlinked $head] : "a loop"}]
            set port [expr {$head eq "scan_out" ? "" : "/SI"}]
            fail "scan chain is cut: from scan_in it runs through $length flops to $node,\
                  scan_out goes back through [dict size $tail] flops to $head$port, from $drive"
            set on_chain [dict merge $on_chain $tail]
        }
    }

    # flops on no chain, and chain ends
    set left_out {}
    foreach flop $flops {
        set name [$flop getName]
        if {![dict exists $on_chain $name]} {
            set drive [expr {[dict exists $unlinked $name] ? [dict get $unlinked $name] : [dict get $predecessor $name]}]
            lappend left_out "$name is left out of the scan chain (SI from $drive)"
        }
    }
    fail_each "scan flops left out of the scan chain" $left_out
    set ends 0
    foreach sink [dict keys $predecessor] {
        if {![dict exists $successors $sink]} {
            incr ends
        }
    }
    if {$ends != 1} {
        fail "the scan links form $ends chains, not one"
    }

    # scan enable, also of the clock gates, which must run while shifting
    set enables {}
    foreach inst [concat $flops $gates] {
        set source [scan_source [[$inst findITerm SE] getNet]]
        lassign $source kind item inversions
        if {$kind ne "port" || $item ne "scan_en" || $inversions % 2} {
            lappend enables "[$inst getName]/SE is not on scan_en ([describe $source])"
        }
    }
    fail_each "scan enables off scan_en" $enables

    if {$complete} {
        set length [dict size $on_chain]
        puts "scan chain of $length of [llength $flops] flops, [expr {$length + 1}] links from scan_in to scan_out"
    } else {
        puts "scan chain from scan_in ends after $length of [llength $flops] flops"
    }
}

# scan chain
if {[catch {check_scan $block} message]} {
    fail "cannot check the scan chain: $message"
}

puts "[llength $macro_boxes] macros, $supply_pins supply pins, $failures failures"
exit [expr {$failures ? 1 : 0}]
