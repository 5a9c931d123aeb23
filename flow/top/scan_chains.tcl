# Scan chains of the top, stitched by placement
# Chain k (0 to 7) runs from scan_in[k] through a share of the clk flops
# into the scan_in of the bank with number k, whose scan_out drives
# scan_out[k]. Chain 8 runs through the pclk flops. SDFH has only QN, so
# every flop inverts the chain.
set block [ord::get_db_block]
set banks {u_bank_h0 u_bank_h1 u_bank_h2 u_bank_h3 u_bank_v0 u_bank_v1 u_bank_v2 u_bank_v3}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flops of one clock net, the drain FIFO's gated rows or clk itself,
# stay together in a chain. A link between flops on two gated branches
# carries their skew into its hold check: with the flops mixed by place
# alone, hold repair ran out of buffers (RSZ-0060 at 5,411) on such links.
# Groups go farthest from the end first, each by nearest neighbour.
proc chain_order {flops end} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {net members} $groups {
        set nearest 1e30
        foreach flop $members {
            set nearest [expr {min($nearest, [distance $end [center $flop]])}]
        }
        lappend ranked [list $nearest $members]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $ranked] {
        lappend order {*}[group_order [lindex $group 1] $end]
    }
    return $order
}

# Nearest neighbour from the end backward, so that the group's last flop
# sits nearest the end.
proc group_order {flops end} {
    set left {}
    foreach flop $flops {
        lappend left [list $flop [center $flop]]
    }
    set order {}
    set here $end
    while {[llength $left]} {
        set best 0
        set best_distance [distance $here [lindex $left 0 1]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set d [distance $here [lindex $left $index 1]]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        set here [lindex $left $best 1]
        set order [linsert $order 0 [lindex $left $best 0]]
        set left [lreplace $left $best $best]
    }
    return $order
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_chains: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] _} $name]_net]
        $port connect $net
    }
    return $net
}

# Takes a tie cell or a constant off a pin or port, and the cell with it
# once it drives nothing else.
proc untie {object} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        return
    }
    $object disconnect
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1 \
                && ![llength [$net getBTerms]]} {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# The port a clock net comes from, through clock gates and buffers
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan_chains: [$inst getName] has no clock"
    }
    switch [clock_root $clock] {
        clk {lappend clk_flops $inst}
        pclk {lappend pclk_flops $inst}
        default {error "scan_chains: [$inst getName] is clocked by [$clock getName], from no clock port"}
    }
}
if {![llength $clk_flops] || ![llength $pclk_flops]} {
    error "scan_chains: no flops on clk or pclk"
}

# clk flops to the eight chains
# Pairs of flop and bank are taken nearest first, each chain up to an
# eighth of the flops and a tenth more.
set capacity [expr {int(ceil(1.1 * [llength $clk_flops] / 8.0))}]
set ends {}
set pairs {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bank [$block findInst [lindex $banks $chain]]
    if {$bank eq "NULL"} {
        error "scan_chains: no [lindex $banks $chain]"
    }
    set bank_in [$bank findITerm scan_in]
    lassign [$bank_in getAvgXY] found x y
    if {!$found} {
        set xy [center $bank]
    } else {
        set xy [list $x $y]
    }
    lappend ends $xy
    set count($chain) 0
    set members($chain) {}
}
foreach flop $clk_flops {
    set xy [center $flop]
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend pairs [list [distance $xy [lindex $ends $chain]] $chain $flop]
    }
}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d chain flop
    if {[info exists taken($flop)] || $count($chain) >= $capacity} {
        continue
    }
    set taken($flop) 1
    incr count($chain)
    lappend members($chain) $flop
}

# output gates
# In func the last flop of a bank's chain has no reset, so scan_out would be
# unknown after reset (four-state simulation of the placed top). Each
# scan_out port is driven through an AND with scan_en, which holds it low
# outside shift as the RTL's tied output is.
proc gate_output {block port net} {
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "scan_chains: no AND2x2_ASAP7_75t_L"
    }
    set enable [port_net $block scan_en]
    set name [string map {[ _ ] _} [$port getName]]
    set gate [odb::dbInst_create $block $master ${name}_gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    set out [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm Y] connect $out
    $port connect $out
    # beside the pin, inside the die; legalization finds it a site
    lassign [pin_center $port] x y
    set die [$block getDieArea]
    set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
    set y [expr {min(max($y, [$die yMin] + 2000), [$die yMax] - 2000)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# stitching
proc stitch {block flops first_net} {
    set previous $first_net
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        untie $scan_input
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getId]"]
            $output connect $previous
        }
    }
    return $previous
}

for {set chain 0} {$chain < 8} {incr chain} {
    set bank [$block findInst [lindex $banks $chain]]
    set order [chain_order $members($chain) [lindex $ends $chain]]
    set last [stitch $block $order [port_net $block "scan_in\[$chain\]"]]

    set bank_in [$bank findITerm scan_in]
    untie $bank_in
    $bank_in connect $last

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    untie $out_port
    set bank_out [$bank findITerm scan_out]
    set out_net [$bank_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $bank_out connect $out_net
    }
    gate_output $block $out_port $out_net
    puts "scan_chains: chain $chain, [llength $order] flops then [lindex $banks $chain]"
}

# chain 8, pclk
# The chain must not end on a synchronizer's first stage: if the nearest
# flop to scan_out[8] is one, the next one ends the chain instead.
set out_port [$block findBTerm "scan_out\[8\]"]
set order [chain_order $pclk_flops [pin_center $out_port]]
if {[string match *_sync/stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
}
set last [stitch $block $order [port_net $block "scan_in\[8\]"]]
untie $out_port
gate_output $block $out_port $last
puts "scan_chains: chain 8, [llength $order] flops, ends on [[lindex $order end] getName]"

# supplies of any new cells
global_connect
