# Feedthrough buffers
# Slots 1 and 3 of each bus cross the bank as wires. Synthesis leaves a
# buffer on each, but timing-driven global placement removes every buffer,
# and port buffering skips a net that joins two ports alone: the routed bank
# had 238 such nets, 477 ports joined port to port, with up to 0.343 ns of
# input slew. Each such net gets a buffer at both ends here, after global
# placement, and the repair that follows sizes them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "bank_ft_buffers: no BUFx4f_ASAP7_75t_R"
}
set die [$block getDieArea]
set margin 2000

proc ft_place {inst bterm} {
    upvar die die margin margin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $margin), [$die xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $margin), [$die yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set nets {}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 2 && ![llength [$net getITerms]]} {
        lappend nets $net
    }
}
set count 0
foreach net $nets {
    set in ""
    set out ""
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT {set in $bterm}
            OUTPUT {set out $bterm}
        }
    }
    if {$in eq "" || $out eq ""} {
        error "bank_ft_buffers: [$net getName] joins two ports that are not an input and an output"
    }
    set name [string map {[ _ ] _} [$out getName]]
    $out disconnect
    set first [odb::dbInst_create $block $master ft_in_$name]
    set second [odb::dbInst_create $block $master ft_out_$name]
    set middle [odb::dbNet_create $block ft_wire_$name]
    set end [odb::dbNet_create $block ft_port_$name]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $end
    $out connect $end
    ft_place $first $in
    ft_place $second $out
    incr count
}
if {$count == 0} {
    error "bank_ft_buffers: no net joins two ports; nothing to buffer"
}
global_connect
puts "bank_ft_buffers: $count feedthroughs buffered at both ends"
