# Detailed routing of the ECO stages, with the options of the flow's own
proc eco_detailed_route {drc_report maze_log end_iteration {antennas 1}} {
    set route_args [list -output_drc $drc_report -output_maze $maze_log -verbose 1 -drc_report_iter_step 5]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    lappend route_args -droute_end_iter $end_iteration
    detailed_route {*}$route_args

    # antennas, as the flow's own detailed routing does
    if {$antennas} {
        set rounds 0
        while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$route_args
            incr rounds
        }
    }
}
