# Touch-up ECO on the routed top: the last slew pins, hold to the bank
# budgets and the last detailed-routing violations
# The ECO stage (eco.tcl) leaves a few violations where its detailed route
# ended (15 on run 5, 12 of them M3 signal wires against the rail via stacks
# in the elbow's corner) and pins over the slew limit on the routed nets'
# extraction (place4488/A, 0.44 ns at SS against 0.32, at the end of a
# 170 um wire), which repair_design, working on its own estimate, does not
# see (runs/top-route-06.rst). Here the rail stacks are narrowed, each such
# pin gets a buffer halfway along its wire, judged on the ECO stage's own
# extraction, and only the nets that the ECO stage's last detailed-routing
# report names, and the nets that the new buffers cut, lose their wires and
# are routed again. Every other wire stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(TOP_PLAN)/plan.tcl
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl

set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
set spef_in $::env(TOUCH_SPEF)
# Both of these may be empty: no net is then routed again for the report,
# and no hold buffer moves.
set drc_in [expr {[info exists ::env(TOUCH_DRC)] ? $::env(TOUCH_DRC) : ""}]
set spread_box [expr {[info exists ::env(TOUCH_SPREAD_BOX)] ? $::env(TOUCH_SPREAD_BOX) : ""}]
foreach file [concat [list $spef_in] [expr {$drc_in eq "" ? {} : [list $drc_in]}]] {
    if {![file readable $file]} {
        error "top_eco_touch: $file is missing"
    }
}

# pins over the slew limit, on the ECO stage's extraction
# The ECO stage wrote its database first and extracted it afterwards, so
# this SPEF is the routed database's own. Reading it leaves the wires as
# they are (extract_parasitics would order them again).
foreach corner {slow fast} {
    read_spef -corner $corner $spef_in
}
proc ::top_touch_slew_pins {} {
    set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
    set pins {}
    set header 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match -* $line]} {
            continue
        }
        if {$line eq "max slew"} {
            set header 1
            continue
        }
        if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "top_eco_touch: unparsed line in the slew report: $line"
    }
    if {$pins ne {} && !$header} {
        error "top_eco_touch: slew violators without the report's header"
    }
    return $pins
}
set slew_pins [::top_touch_slew_pins]
puts "top_eco_touch: [llength $slew_pins] pins over the slew limit: $slew_pins"

# clearances at the banks' edges
# The bank's abstract obstructs M1 to M6 over its whole outline, and its pins
# sit on M6 along its edges every second track. A top wire that lands a via
# on the free track between two pin tracks, next to the edge, is closer to
# the wide obstruction than its spacing (0.072 um on M6): run 7's one routing
# violation, net u_delay_v0/net7596 at u_bank_v0's east edge, where the
# router kept the same landing through all its iterations, in the ECO stage
# and again here (runs/signoff-02.rst). Each metal spacing between one bank
# and one net in the report gets a routing obstruction, for this stage's
# route only, on the violation's own track: the report's box (the gap between
# the edge and the wire, one wire wide) run TOUCH_CLEAR_LENGTH um out from the
# edge. Being one wire wide, it keeps the minimum spacing to the pin wires on
# the tracks beside it, and it may not touch a pin.
set ::top_touch_clearances {}
proc ::top_touch_clearance {type srcs box layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set insts [lsearch -all -inline $srcs inst:*]
    set nets [lsearch -all -inline $srcs net:*]
    if {$type ne "Metal Spacing" || [llength $insts] != 1 || [llength $nets] != 1 || [llength $srcs] != 2
            || ![info exists ::env(TOUCH_CLEAR_LENGTH)]} {
        return
    }
    set inst [$block findInst [string range [lindex $insts 0] 5 end]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        return
    }
    lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
    set ib [$inst getBBox]
    set length [expr {round($::env(TOUCH_CLEAR_LENGTH) * $dbu)}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$x1 == [$ib xMax] && [$layer getDirection] eq "HORIZONTAL"} {
        set x2 [expr {max($x2, $x1 + $length)}]
    } elseif {$x2 == [$ib xMin] && [$layer getDirection] eq "HORIZONTAL"} {
        set x1 [expr {min($x1, $x2 - $length)}]
    } elseif {$y1 == [$ib yMax] && [$layer getDirection] eq "VERTICAL"} {
        set y2 [expr {max($y2, $y1 + $length)}]
    } elseif {$y2 == [$ib yMin] && [$layer getDirection] eq "VERTICAL"} {
        set y1 [expr {min($y1, $y2 - $length)}]
    } else {
        puts "top_eco_touch: $type at $box on $layer_name is not at the edge of [$inst getName] across its track, no clearance"
        return
    }
    # no pin of the bank within the layer's spacing of it
    set space [$layer getSpacing]
    foreach iterm [$inst getITerms] {
        foreach pair [$iterm getGeometries] {
            lassign $pair pin_layer geom
            if {[$pin_layer getName] eq $layer_name
                    && [$geom xMax] + $space > $x1 && [$geom xMin] - $space < $x2
                    && [$geom yMax] + $space > $y1 && [$geom yMin] - $space < $y2} {
                error "top_eco_touch: the clearance at $box on $layer_name comes within spacing of [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    lappend ::top_touch_clearances [list $layer $x1 $y1 $x2 $y2]
    puts [format "top_eco_touch: clearance on %s at (%.3f, %.3f) - (%.3f, %.3f) beside %s" $layer_name \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
        [$inst getName]]
}

# nets named by the ECO stage's last detailed-routing report
set drc_nets [dict create]
if {$drc_in eq ""} {
    puts "top_eco_touch: no routing report given, no net routed again for one"
} else {
    set fh [open $drc_in]
    set report [read $fh]
    close $fh
    set violations 0
    set sources 0
    set type ""
    set srcs {}
    foreach line [split $report "\n"] {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            incr violations
            set srcs {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
            incr sources
            foreach src $srcs {
                if {[regexp {^net:(.+)$} $src -> name] && $name ni {VDD VSS}} {
                    dict set drc_nets $name 1
                }
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                $line -> x1 y1 x2 y2 layer_name]} {
            ::top_touch_clearance $type $srcs [list $x1 $y1 $x2 $y2] $layer_name
        } elseif {![regexp {^\s*(comment:.*|)$} $line]} {
            error "top_eco_touch: unparsed line in $drc_in: $line"
        }
    }
    if {$violations != $sources} {
        error "top_eco_touch: $violations violations but $sources source lines in $drc_in"
    }
    puts "top_eco_touch: $violations violations in $drc_in, [dict size $drc_nets] signal nets"
}

# rail stacks narrowed
# Each M2 to M7 rail stack draws its V2 to V4 as seven cuts across the
# strap's width, so M3 bars every 0.54 um close every vertical M3 track
# under a strap, and pins there had to escape on M2. The corner's last
# M3 shorts sit on those bars (runs/signoff-02.rst). Each such via becomes
# one of TOUCH_STACK_CUTS cuts on the same centre, a subset of the old
# shape. The stacks carry only the top's own cells' current, not the banks'.
set stack_cuts [expr {[info exists ::env(TOUCH_STACK_CUTS)] ? $::env(TOUCH_STACK_CUTS) : ""}]
if {$stack_cuts ne ""} {
    set narrow_vias [dict create]
    set narrowed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set wide {}
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                set via [$box getBlockVia]
                set params [$via getViaParams]
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4} || [$params getNumCutRows] != 1
                        || [$params getNumCutCols] <= $stack_cuts} {
                    continue
                }
                lappend wide $box
            }
            foreach box $wide {
                set via [$box getBlockVia]
                set name [$via getName]
                if {![dict exists $narrow_vias $name]} {
                    set params [$via getViaParams]
                    $params setNumCutCols $stack_cuts
                    set new_name [regsub {_1_[0-9]+_} $name "_1_${stack_cuts}_"]
                    set new_via [$block findVia $new_name]
                    if {$new_via eq "NULL"} {
                        set new_via [odb::dbVia_create $block $new_name]
                        $new_via setViaParams $params
                    }
                    dict set narrow_vias $name $new_via
                }
                set new_via [dict get $narrow_vias $name]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set new_box [odb::dbSBox_create $swire $new_via $x $y [$box getWireShapeType]]
                lassign $old x1 y1 x2 y2
                if {[$new_box xMin] < $x1 || [$new_box xMax] > $x2 || [$new_box yMin] < $y1 || [$new_box yMax] > $y2} {
                    error [format "top_eco_touch: narrowed %s at (%.3f, %.3f) um leaves the old via's shape" \
                        [$new_via getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
                odb::dbSBox_destroy $box
                incr narrowed
            }
        }
    }
    puts "top_eco_touch: $narrowed rail stack vias narrowed to $stack_cuts cuts ([dict keys $narrow_vias])"
}

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M7 $::env(TOP_GRT_ADJUST)
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

set touched_nets [dict create]
array set new_buffers {}

# a buffer for each net's slew pins
# One buffer drives all the pins over the limit on a net, halfway between
# the driver and their centre. A buffer for each pin on the whole net
# strung 29 buffers in series on one FIFO net of run 7 (setup -700.7 ps).
set slew_groups [dict create]
foreach pin_name $slew_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "top_eco_touch: no pin $pin_name"
    }
    dict lappend slew_groups [[$iterm getNet] getName] $pin_name
}
set index 0
dict for {net_name pin_names} $slew_groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        error "top_eco_touch: net $net_name has no driving cell"
    }
    set dbox [[$driver getInst] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set lx 0
    set ly 0
    foreach pin_name $pin_names {
        set lbox [[[$block findITerm $pin_name] getInst] getBBox]
        set lx [expr {$lx + ([$lbox xMin] + [$lbox xMax]) / 2.0 / [llength $pin_names]}]
        set ly [expr {$ly + ([$lbox yMin] + [$lbox yMax]) / 2.0 / [llength $pin_names]}]
    }
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(TOUCH_BUFFER) -load_pins [get_pins $pin_names] -location [list $x $y] \
        -buffer_name touch_slew_$index -net_name touch_slew_net_$index
    # insert_buffer may append a number to the names it is given
    set added {}
    foreach inst [$block getInsts] {
        if {![info exists before([$inst getName])] && ![info exists new_buffers([$inst getName])]} {
            lappend added $inst
        }
    }
    if {[llength $added] != 1} {
        error "top_eco_touch: [llength $added] cells added for net $net_name, expected one"
    }
    set buffer [lindex $added 0]
    set new_buffers([$buffer getName]) 1
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
    foreach pin_name $pin_names {
        if {[[[$block findITerm $pin_name] getNet] getName] ne [[[$buffer findITerm Y] getNet] getName]} {
            error "top_eco_touch: $pin_name is not on the output of [$buffer getName]"
        }
    }
    puts [format "top_eco_touch: %d pins of %s, %.1f um from its driver, buffer at (%.2f, %.2f)" \
        [llength $pin_names] $net_name [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}] $x $y]
    incr index
}

# wide nets shared with a second driver
# The drain FIFO's ready-select nets each reach about 60 loads across the
# FIFO's rows from one BUFx10. On run 8 the far loads of u_fifo/place4473
# saw 196 ps of slew and 62 ps of wire, and the one path of flat timing
# that missed setup (-3.8 ps, m_axis_tready to u_fifo/m_axis_tdata[143])
# ran through them (runs/signoff-03.rst). Each buffer named in TOUCH_SPLIT
# gets a twin of its own cell, driven from the same input net and placed at
# the centre of the buffer's farther half of loads, which move to it. The
# twin adds no stage: the far loads see a strong driver near them, and the
# near half sees half the load.
set split 0
foreach name [expr {[info exists ::env(TOUCH_SPLIT)] ? $::env(TOUCH_SPLIT) : {}}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "top_eco_touch: no buffer $name to split"
    }
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        error "top_eco_touch: $name is [$master getName], not a buffer"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
        error "top_eco_touch: $name drives a port"
    }
    set dbox [$inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            set lbox [[$iterm getInst] getBBox]
            set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
            set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
            lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly $iterm]
        }
    }
    if {[llength $loads] < 4} {
        error "top_eco_touch: $name has [llength $loads] loads, too few to split"
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set cx 0
    set cy 0
    foreach load $far {
        set cx [expr {$cx + [lindex $load 1] / double([llength $far])}]
        set cy [expr {$cy + [lindex $load 2] / double([llength $far])}]
    }
    set twin_name touch_split_$split
    set twin [odb::dbInst_create $block $master $twin_name]
    set twin_net [odb::dbNet_create $block touch_split_net_$split]
    $twin_net setSigType SIGNAL
    [$twin findITerm A] connect $in_net
    [$twin findITerm Y] connect $twin_net
    foreach load $far {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation [expr {round($cx)}] [expr {round($cy)}]
    $twin setPlacementStatus PLACED
    set new_buffers($twin_name) 1
    foreach net [list $in_net $out_net $twin_net] {
        dict set touched_nets [$net getName] 1
    }
    puts [format "top_eco_touch: %s split, %d of %d loads to %s at (%.2f, %.2f), %.1f um from it" \
        $name [llength $far] [llength $loads] $twin_name [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
        [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]]
    incr split
}
puts "top_eco_touch: $split buffers split"

# hold buffers taken off shared trunks
# The ECO stage's hold repair may buffer a net ahead of its fork, so that
# every branch pays for one endpoint's hold. On run 7 two such buffers
# (97 ps together) stood on the reset's trunk, for the hold of u_bank_v0's
# rst_n and of one scan input beside the synchronizer, and every other bank's
# rst_n paid for them: u_bank_h3's rst_n budget missed setup by 27.8 ps and
# flat timing by 8.1 ps (runs/signoff-02.rst). The cells named in
# TOUCH_UNBUFFER go, their loads return to their input net, and the hold
# repair below buffers only the endpoints that then fall short, each in
# front of its own pin.
set unbuffered 0
foreach name [expr {[info exists ::env(TOUCH_UNBUFFER)] ? $::env(TOUCH_UNBUFFER) : {}}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "top_eco_touch: no cell $name to take off"
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getSourceType] ne "TIMING"} {
        error "top_eco_touch: $name is [[$inst getMaster] getName] from [$inst getSourceType], not a repair buffer"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
        error "top_eco_touch: $name drives a port"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    dict set touched_nets [$in_net getName] 1
    puts "top_eco_touch: $name taken off [$in_net getName], [llength $loads] loads moved to it"
    incr unbuffered
}
puts "top_eco_touch: $unbuffered buffers taken off"

# hold to the bank budgets
# The ECO stage's route moves hold slack by a few picoseconds, so hold is
# checked again on the routed wires, with every bank pin at its budget
# (budget_arcs.tcl) as in the ECO stage, and each endpoint short of it gets
# buffers in front (hold_buffers.tcl).
source $::env(TOP_ROOT)/flow/top/budget_arcs.tcl
::top_bank_budget_arcs $::env(TOP_ROOT)/constraints/gsu_bank.sdc $::env(REPAIR_SDC) $::env(TOP_ECO_ARRIVALS)
report_worst_slack -min -digits 1
source $::env(TOP_ROOT)/flow/scripts/hold_buffers.tcl
set hold_cells [::eco_hold_buffers $::env(TOUCH_HOLD_BUFFER) $::env(TOUCH_HOLD_MARGIN) \
    $::env(TOUCH_HOLD_ROUNDS) touch_hold]
foreach inst $hold_cells {
    set new_buffers([$inst getName]) 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "top_eco_touch: [llength $hold_cells] hold buffers for the budgets"
report_worst_slack -min -digits 1

# hold buffers off the rail stacks
# In the elbow's corner the ECO stage's hold repair left about thirty
# buffers within a micron of the VDD stack at x = 151.2 um, among the launch
# flops, and the router's last violations there are M3 wires against that
# stack (runs/top-route-07.rst). The grid needs the stack: with its vias
# taken out there, the drop estimate read 2.70% for VDD. So the hold
# buffers that stand within TOUCH_SPREAD_HALF um of a stack column in
# TOUCH_SPREAD_BOX move off it, and only they and the new buffers may move.
# The legalizer neither moved a legal cell off a placement blockage over
# the strips nor kept the cells it moved out of one, and a buffer put past
# the strip's edge went back to the site it had left (all seen on this
# stage's first trials). So each buffer is put on the first site past the
# nearer edge of its strip, the free sites inside the strips are taken by
# locked filler cells while the legalizer runs, and none may end within
# half that distance of the column.
set strips {}
set cores {}
set spread [dict create]
set holders {}
if {$spread_box eq ""} {
    puts "top_eco_touch: no spread box given, no hold buffer moves"
} else {
    lassign [lmap v $spread_box {expr {round($v * $dbu)}}] sx1 sy1 sx2 sy2
    set half [expr {round($::env(TOUCH_SPREAD_HALF) * $dbu)}]
    set columns [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M2"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x >= $sx1 && $x <= $sx2 && $y >= $sy1 && $y <= $sy2} {
                    dict set columns $x $net_name
                }
            }
        }
    }
    if {[dict size $columns] == 0} {
        error "top_eco_touch: no rail stack in $spread_box"
    }
    foreach x [lsort -integer [dict keys $columns]] {
        lappend strips [list [expr {$x - $half}] $sy1 [expr {$x + $half}] $sy2]
        lappend cores [list [expr {$x - $half / 2}] $sy1 [expr {$x + $half / 2}] $sy2]
        puts [format "top_eco_touch: %s stack column at x = %.2f um" [dict get $columns $x] [expr {double($x) / $dbu}]]
    }
    set row [lindex [$block getRows] 0]
    set site_x0 [lindex [$row getOrigin] 0]
    set site_w [[$row getSite] getWidth]
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)hold[0-9]+$} [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set b [$inst getBBox]
        foreach strip $strips {
            lassign $strip x1 y1 x2 y2
            if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
                dict set spread [$inst getName] 1
                set width [expr {[$b xMax] - [$b xMin]}]
                if {([$b xMin] + [$b xMax]) / 2 < ($x1 + $x2) / 2} {
                    set nx [expr {$site_x0 + (($x1 - $width - $site_x0) / $site_w) * $site_w}]
                } else {
                    set nx [expr {$site_x0 + (($x2 - $site_x0 + $site_w - 1) / $site_w) * $site_w}]
                }
                $inst setLocation $nx [$b yMin]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                        dict set touched_nets [[$iterm getNet] getName] 1
                    }
                }
            }
        }
    }
    puts "top_eco_touch: [dict size $spread] hold buffers on [llength $strips] stack columns move"

    # fillers on the strips' free sites, for the legalizer's run only
    set present [dict create]
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
    filler_placement $::env(FILL_CELLS)
    foreach inst [$block getInsts] {
        if {[dict exists $present [$inst getName]]} {
            continue
        }
        set b [$inst getBBox]
        set inside 0
        foreach strip $strips {
            lassign $strip x1 y1 x2 y2
            if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
                set inside 1
            }
        }
        if {$inside} {
            $inst setPlacementStatus LOCKED
            lappend holders $inst
        } else {
            odb::dbInst_destroy $inst
        }
    }
    puts "top_eco_touch: [llength $holders] fillers hold the strips' free sites"
}

# legalizing: only the new buffers and those hold buffers may move
source $::env(TOP_ROOT)/flow/scripts/eco_route.tcl
eco_legalize_new $block before $spread
foreach inst $holders {
    odb::dbInst_destroy $inst
}
check_placement -verbose
set far 0
set sum 0
foreach name [dict keys $spread] {
    set inst [$block findInst $name]
    lassign [lindex $before($name) 0] ox oy
    lassign [$inst getLocation] nx ny
    set far [expr {max($far, abs($nx - $ox) + abs($ny - $oy))}]
    set sum [expr {$sum + abs($nx - $ox) + abs($ny - $oy)}]
}
puts [format "top_eco_touch: hold buffers moved %.2f um on average, %.2f um at most" \
    [expr {double($sum) / max(1, [dict size $spread]) / $dbu}] [expr {double($far) / $dbu}]]
foreach name [dict keys $spread] {
    set inst [$block findInst $name]
    set b [$inst getBBox]
    foreach strip $cores {
        lassign $strip x1 y1 x2 y2
        if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
            error [format "top_eco_touch: %s is still on a stack column, at x = %.3f to %.3f um, strip %.3f to %.3f um" \
                $name [expr {double([$b xMin]) / $dbu}] [expr {double([$b xMax]) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
        }
    }
}
foreach name [array names new_buffers] {
    lassign [[$block findInst $name] getLocation] ix iy
    puts [format "top_eco_touch: %s placed at (%.2f, %.2f)" $name \
        [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ![dict exists $spread $name]
            && $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        error "top_eco_touch: $name moved"
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touch.rpt

# the wires that go
set destroyed 0
foreach name [concat [dict keys $drc_nets] [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        # the database keeps a bus bit's brackets escaped
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "top_eco_touch: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "top_eco_touch: wires of $destroyed nets removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set obstructions [lmap c $::top_touch_clearances {odb::dbObstruction_create $block {*}$c}]
puts "top_eco_touch: [llength $obstructions] clearance obstructions for the route"
eco_detailed_route $::env(REPORTS_DIR)/5_touch_drc.rpt $::env(RESULTS_DIR)/maze_touch.log \
    $::env(TOUCH_ROUTE_END_ITERATION) 0
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the result on its own extraction
eco_extract_read $::env(OBJECTS_DIR)/5_touch_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set left [::top_touch_slew_pins]
puts "top_eco_touch: [llength $left] pins over the slew limit after the stage: $left"
