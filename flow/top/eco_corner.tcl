# Second ECO on the routed top: the elbow's corner and the last slew pin
# The ECO stage (eco.tcl) left 15 detailed-routing violations on run 5,
# 12 of them M3 shorts and spacings between signal wires and the rail via
# stacks at x = 140.4, 148.5 and 151.2 um, y = 77.8 to 82.4 um, where the
# launch and input fences meet and cells cover up to 76% of the area, and
# one pin over the slew limit at the slow corner: place4488/A at 0.44 ns
# (limit 0.32), at the end of a 170 um wire from a buffer that the stage's
# repair_design had put there on the placement estimate of its net
# (runs/top-route-05.rst). Here the slew is repaired again on the extracted
# parasitics of the routed top, with a wider margin, the rail stacks in
# the corner go (the rails there are fed along M1 and M2 from the stacks
# beside it, and sign-off's ir check judges the drop), and the top is routed
# again in detail from its global routes, as in eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(TOP_PLAN)/plan.tcl
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl

set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, read at each corner
define_process_corner -ext_model_index 0 X
proc extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
proc slacks {} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
# Fillers go first: removed after the estimate, they leave it invalid and
# repair_design stops (EST-0104).
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
extracted 5_corner_before
slacks

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M7 $::env(TOP_GRT_ADJUST)
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# slew, then setup and hold on what the buffers changed
# A margin of 25% makes the repair split a wire whose slew its estimate
# puts near the limit, since the routed wire came out slower than that
# estimate on the net of place4488.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# rail stacks in the corner
# Every via of VDD and VSS from M2 up to M7, and the router's patches on
# M3 to M6 between them, whose centre lies in the box (um).
set dbu [$block getDbUnitsPerMicron]
set box_um $::env(TOP_CORNER_BOX)
lassign [lmap v $box_um {expr {round($v * $dbu)}}] bx1 by1 bx2 by2
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
if {$removed == 0} {
    error "top_eco_corner: no rail stack shape in the box $box_um"
}
puts "top_eco_corner: $removed via and patch shapes of the rail stacks removed in $box_um"

# legalizing: only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    }
}
puts "top_eco_corner: $moved cells new, moved or resized"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_corner.rpt

# detailed routing from the global routes, every signal wire again, with
# the options of eco.tcl
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_corner_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_corner.log -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

# The elbow's bottom row stays empty (eco.tcl).
filler_placement $::env(FILL_CELLS)
set die_y [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] == $die_y && ![[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            error "top_eco_corner: [$inst getName] is in the bottom row"
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extracted 5_corner_after
slacks
