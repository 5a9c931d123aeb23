# Fences for the launch registers, stations, input and drain
source $::env(TOP_PLAN)/plan.tcl
set block [ord::get_db_block]
set halo $::env(TOP_ROW_HALO)
lassign [dict get $top_plan bank] bank_w
lassign [dict get $top_plan elbow] - - east north

# Each fence is sized for its cells at this fill, so the placer has room for
# the buffers that repair adds later.
set fill 0.45
set row 0.27
set site 0.054

# The launch strips are kept 8 um deep at least. At 3.5 um the placer
# diverged in them (GPL-0307).
set strip_min 8.0

proc members {block prefixes} {
    set found {}
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match "$prefix/*" [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    if {$found eq ""} {
        error "fences.tcl: no cells under $prefixes"
    }
    return $found
}

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# y span of a bank's pins whose names match
proc pin_span {block bank patterns} {
    set low 1e12
    set high -1e12
    foreach iterm [[$block findInst $bank] getITerms] {
        foreach pattern $patterns {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    if {$low > $high} {
        error "fences.tcl: no pins $patterns on $bank"
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

proc snap {value step} {
    return [format %.3f [expr {round($value / $step) * $step}]]
}

proc fence {block name insts x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "fences.tcl: %-14s %5d cells, %7.1f um2 in (%.3f, %.3f) to (%.3f, %.3f)" \
        $name [llength $insts] [cell_area $insts] $x1 $y1 $x2 $y2]
}

# south-arm launch registers, a strip along the elbow's east edge beside
# u_bank_h0's scatter pins
set insts [members $block {u_launch_h0 u_launch_h1 u_launch_h2 u_launch_h3}]
lassign [pin_span $block u_bank_h0 {sc_in* ft_sc_in*}] low high
set strip_h [expr {max($strip_min, [cell_area $insts] / $fill / ($high - $low))}]
set launch_h_x [snap [expr {$east - $halo - $strip_h}] $site]
fence $block launch_h $insts $launch_h_x [snap $low $row] [snap [expr {$east - $halo}] $site] [snap $high $row]

# west-arm launch registers, a strip along the elbow's north edge next to it
# At 48 um the strip and the input fence below it took the hold buffers of
# every launch to station path and the elbow's corner was 76% covered
# (runs/top-route-07.rst), so the strip runs twice as far west.
set insts [members $block {u_launch_v0 u_launch_v1 u_launch_v2 u_launch_v3}]
set length 96.0
set strip_v [expr {max($strip_min, [cell_area $insts] / $fill / $length)}]
set launch_v_y [snap [expr {$north - $halo - $strip_v}] $row]
set right [snap [expr {$launch_h_x - 0.54}] $site]
fence $block launch_v $insts [snap [expr {$right - $length}] $site] $launch_v_y $right [snap [expr {$north - $halo}] $row]

# input, in the corner under the gradient pins, at a lower fill than the
# others for the same reason
set insts [members $block {u_front}]
set side [expr {sqrt([cell_area $insts] / 0.35)}]
set top [snap [expr {$launch_v_y - 0.54}] $row]
fence $block input $insts [snap [expr {$right - $side}] $site] [snap [expr {$top - $side}] $row] $right $top

# collection register and FIFO, low in the elbow above the drain pins
set insts [members $block {u_collect u_fifo}]
set height [expr {sqrt([cell_area $insts] / $fill / 2.0)}]
set center [expr {$east / 3.0}]
fence $block drain $insts [snap [expr {$center - $height}] $site] 0.54 \
    [snap [expr {$center + $height}] $site] [snap [expr {0.54 + $height}] $row]

# west-arm stations, in the spine halfway between the elbow and the bank's
# own scatter pins
foreach bank {v2 v3} {
    set insts [members $block [list u_station_$bank u_drain_station_$bank]]
    lassign [pin_span $block u_bank_$bank {sc_in* dr_out*}] low high
    set middle [expr {($north + ($low + $high) / 2.0) / 2.0}]
    set left [snap [expr {[dict get $top_plan strip] + $bank_w + $halo}] $site]
    set width [expr {$east - $left}]
    set tall [expr {[cell_area $insts] / $fill / $width}]
    fence $block station_$bank $insts $left [snap [expr {$middle - $tall / 2.0}] $row] \
        [snap $east $site] [snap [expr {$middle + $tall / 2.0}] $row]
}
