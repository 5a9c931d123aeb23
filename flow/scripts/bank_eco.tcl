# ECO on the routed bank
# The first sign-off run of the routed bank with buffered feedthroughs left
# three things: scan_out driven straight from the chain's last flop (the
# chain is stitched after the ports were buffered), six feedthrough and
# input pins up to 0.350 ns of slew at SS against 0.32, and one station
# output 0.3 ps short of its budget. Each gets its repair here, on the
# extracted routed database, and the bank is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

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
extracted 5_eco_before
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [get_ports {ft_dr_out[50]}] -corner slow

# where every cell stands before the ECO
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# scan_out buffer
set port [$block findBTerm scan_out]
set driver ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    error "bank_eco: scan_out has no driver"
}
if {![string match BUF* [[$driver getMaster] getName]]} {
    set box [$port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {max([$box xMin], 2000) / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [[$port getNet] getName] \
        -location [list $x $y] -buffer_name scan_out_buffer -net_name scan_out_port
}

# slew, with some margin below the limit, then setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap
detailed_placement
check_placement -verbose

# routing again
# An incremental route of the touched nets left 20 of them open and the
# detailed router stopped (checkConnectivity, then a crash), so every signal
# wire goes and the bank is routed again from global routing on.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    }
}
puts "bank_eco: $moved cells new, moved or resized"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source $::env(BANK_ROOT)/flow/scripts/bank_grt_pre.tcl
global_route -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas, as the flow's own detailed routing does
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted 5_eco_after
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
