# Flat timing of gsu_top with the bank netlists, one corner and one mode a session

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# a flat dict of numbers and strings, nested one level by keys ending in /
proc write_json {path figures} {
    set out [open $path w]
    set lines {}
    dict for {key value} $figures {
        if {[string index $key end] eq "/"} {
            set inner {}
            dict for {name number} $value {
                lappend inner "[json_value $name]: [json_value $number]"
            }
            lappend lines "  [json_value [string range $key 0 end-1]]: {[join $inner {, }]}"
        } else {
            lappend lines "  [json_value $key]: [json_value $value]"
        }
    }
    puts $out "\{\n[join $lines ",\n"]\n\}"
    close $out
}

proc step {name} {
    puts "FLAT-STEP [format %4d [expr {[clock seconds] - $::started}]] s $name"
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set started [clock seconds]

proc flat_timing {} {
    set corner [setting FLAT_CORNER]
    set mode [setting FLAT_MODE]
    set prefix [setting FLAT_PREFIX]
    set banks [setting FLAT_BANKS]
    set figures [dict create corner $corner mode $mode]

    # libraries
    foreach library [setting FLAT_LIBERTY] {
        read_liberty [need_file $library]
    }

    step "libraries read"

    # netlists
    read_verilog [need_file [setting FLAT_TOP_NETLIST]]
    read_verilog [need_file [setting FLAT_BANK_NETLIST]]
    link_design gsu_top

    # Each bank must be its netlist, not a black box or a Liberty view.
    foreach bank $banks {
        set cell [get_cells -quiet $bank]
        if {![llength $cell]} {
            error "instance $bank not found"
        }
        if {[get_property $cell ref_name] ne "gsu_bank"} {
            error "$bank is a [get_property $cell ref_name], not gsu_bank"
        }
        if {[llength [get_lib_cells -quiet */gsu_bank]]} {
            error "a Liberty view of gsu_bank is loaded"
        }
        set inside [llength [get_cells -quiet $bank/*]]
        if {$inside == 0} {
            error "$bank is not linked to the bank netlist"
        }
        dict set figures cells/ $bank $inside
    }
    set unlinked {}
    foreach cell [get_cells -hierarchical *] {
        set reference [get_property $cell ref_name]
        if {$reference eq "gsu_bank" || [info exists seen($reference)]} {
            continue
        }
        set seen($reference) 1
        if {![llength [get_lib_cells -quiet */$reference]]} {
            lappend unlinked $reference
        }
    }
    # Physical-only cells carry no timing, and 6_final.v leaves them out.
    set black_boxes [lsearch -all -inline -not -regexp $unlinked {^(TAPCELL|FILLER|DECAP|FILLCELL)}]
    if {[llength $black_boxes]} {
        error "cells without a Liberty view: [join $black_boxes { }]"
    }
    dict set figures cells_total [llength [get_cells -hierarchical *]]

    step "netlists linked"

    # parasitics
    # The top's file comes first, because OpenSTA starts a net's RC network
    # afresh when the top names it and adds a bank's pieces to it later.
    set spef_top [setting FLAT_TOP_SPEF none]
    if {$spef_top eq "none"} {
        dict set figures parasitics none
    } else {
        read_spef [need_file $spef_top]
        set spef_bank [need_file [setting FLAT_BANK_SPEF]]
        foreach bank $banks {
            read_spef -path $bank $spef_bank
        }
        set report $prefix.annotation.txt
        report_parasitic_annotation -report_unannotated > $report
        set count [annotation_gaps $report]
        dict set figures parasitics spef
        dict set figures unannotated_drivers [lindex $count 0]
        dict set figures partially_annotated_drivers [lindex $count 1]
        set limit [setting FLAT_MAX_UNANNOTATED 5]
        if {[lindex $count 0] + [lindex $count 1] > $limit} {
            write_json $prefix.json $figures
            error "[lindex $count 0] drivers with loads are unannotated and [lindex $count 1] partially, more than $limit (see $report)"
        }
    }

    step "parasitics read"

    # clock gates in shift
    # OpenSTA drops the plain CLK to GCLK arc of an ASAP7 clock gate once its
    # conditional arc (when ENA+!ENA*SE) evaluates to 1, and that arc carries
    # the falling edge only. With scan_en at 1 in shift, no rising edge would
    # reach the FIFO rows or the register files behind the gates. The gates'
    # SE pins are held at 0 instead, ahead of the SDC so that the mean clock
    # arrival counts those registers. OpenSTA then keeps the plain arcs, as in
    # func, and the SE checks stay off as under the 1. The scan flops still see
    # scan_en at 1. Each held pin meets that 1 and would log warning 1521.
    if {$mode eq "shift" && ![setting FLAT_CONSTANT_GATES 0]} {
        set gates [clock_gates]
        if {![llength $gates]} {
            error "no clock gate found"
        }
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
        suppress_msg 1521
        dict set figures clock_gates_se_0 [llength $gates]
    }

    # constraints
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    source [need_file [setting FLAT_SDC]]
    set_propagated_clock [all_clocks]
    dict set figures clk_period_ps [format %.1f [get_property [get_clocks clk] period]]

    step "constraints read"

    # slack
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
        error "no constrained path (worst slack $setup, $hold)"
    }
    dict set figures setup_slack_ps [format %.1f $setup]
    dict set figures hold_slack_ps [format %.1f $hold]
    dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
    dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
    set cap [setting FLAT_ENDPOINT_CAP 50000]
    foreach side {max min} name {setup hold} {
        set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $cap \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set violating [dict create]
        foreach end $ends {
            dict set violating [get_full_name [get_property $end endpoint]] 1
        }
        dict set figures ${name}_violating_endpoints [dict size $violating]
        dict set figures ${name}_violating_capped [expr {[llength $ends] >= $cap}]
    }

    # registers behind the clock gates
    set gated [gated_clock_pins [clock_gates]]
    set worst [dict create max "" min ""]
    set timed 0
    foreach cell [lsort -unique [get_cells -quiet -of_objects $gated]] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                continue
            }
            set counted 0
            foreach side {max min} {
                set slack [get_property $pin slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e20} {
                    continue
                }
                set counted 1
                if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
                    dict set worst $side $slack
                }
            }
            incr timed $counted
        }
    }
    dict set figures gated_registers [llength $gated]
    dict set figures gated_timed_pins $timed
    foreach side {max min} name {setup hold} {
        set slack [dict get $worst $side]
        dict set figures gated_${name}_slack_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }

    step "slack found"

    # worst paths
    set paths $prefix.paths.rpt
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $paths

    step "paths reported"

    # unconstrained endpoints and the other checks of check_setup
    set checks [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set out [open $prefix.check_setup.txt w]
    set unconstrained 0
    foreach check $checks {
        puts $out [lindex $check 0]
        foreach object [lrange $check 1 end] {
            puts $out "  $object"
        }
        if {[string match -nocase "*unconstrained endpoint*" [lindex $check 0]]} {
            set unconstrained [expr {[llength $check] - 1}]
        }
    }

    # registers whose active clock edge never arrives
    # check_setup misses these when their data pins see clocked arrivals from
    # elsewhere, as at a register file's address pins.
    set clock_pins [sta::all_registers -clock_pins]
    foreach reference [array names seen] {
        foreach lib_pin [get_lib_pins -quiet */$reference/*] {
            if {[get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
                set cells [get_cells -hierarchical -quiet -filter "ref_name == $reference"]
                set name [get_property $lib_pin name]
                lappend clock_pins {*}[get_pins -quiet -of_objects $cells -filter "lib_pin_name == $name"]
            }
        }
    }
    set unclocked {}
    foreach pin [lsort -unique $clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge [active_edges $vertex] {
            if {![dict size [::clock_arrival::at_vertex $vertex $edge]]} {
                lappend unclocked [get_full_name $pin]
                break
            }
        }
    }
    if {[llength $unclocked]} {
        puts $out "Warning: register clock pins without a clock on their active edge: [llength $unclocked]"
        foreach name [lsort $unclocked] {
            puts $out "  $name"
        }
    }
    close $out
    dict set figures unconstrained_endpoints $unconstrained
    dict set figures unclocked_registers [llength $unclocked]
    dict set figures check_setup_warnings [llength $checks]

    step "checks done"

    # mean clock arrival at each bank's registers, as at_mean_arrival takes it
    set latencies [::clock_arrival::latencies {fakeregfile_128x64}]
    if {![dict exists $latencies clk]} {
        error "no register latency for clk"
    }
    foreach bank $banks {
        set times {}
        dict for {pin corners} [dict get $latencies clk] {
            if {[string first "$bank/" [get_full_name $pin]] == 0} {
                lappend times [lindex [dict values $corners] 0]
            }
        }
        if {![llength $times]} {
            error "no register of $bank is clocked by clk"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures bank_mean_latency_ps/ $bank [ps $mean]
        dict set figures bank_registers/ $bank [llength $times]
        dict set figures bank_latency_spread_ps/ $bank \
            [format %.1f [expr {[ps [tcl::mathfunc::max {*}$times]] - [ps [tcl::mathfunc::min {*}$times]]}]]
    }

    if {[setting FLAT_PINS 0]} {
        step "latencies found"
        write_bank_pins $prefix.pins.tsv $banks
    }
    step "done"
    write_json $prefix.json $figures
}

proc clock_gates {} {
    return [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
}

# Clock pins that the gates' outputs reach through the buffers of their trees
proc gated_clock_pins {gates} {
    set found {}
    set drivers [get_pins -quiet -of_objects $gates -filter "direction == output"]
    while {[llength $drivers]} {
        set next {}
        foreach driver $drivers {
            # CTS dummy loads leave their outputs unconnected.
            set net [get_nets -quiet -of_objects $driver]
            if {![llength $net] || $net eq "NULL"} {
                continue
            }
            foreach load [sta::net_load_pins $net] {
                set port [$load liberty_port]
                if {$port eq "NULL"} {
                    continue
                }
                if {[get_property $port is_clock]} {
                    lappend found $load
                } else {
                    lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                }
            }
        }
        set drivers $next
    }
    return $found
}

# The clock edges a register's clock pin launches or checks on
proc active_edges {vertex} {
    set found {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            foreach arc [$edge timing_arcs] {
                lappend found [$arc from_edge_name]
            }
        }
    }
    $edges finish
    return [lsort -unique $found]
}

# Drivers without parasitics that have loads, and drivers with some loads
# left out of their RC network.
proc annotation_gaps {report} {
    set in [open $report]
    set section ""
    set missing 0
    set partial 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set section missing
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section partial
        } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                error "unparsed line in $report: $line"
            }
            # An unconnected pin gives the net NULL.
            if {[llength $net] && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
                incr missing
            }
        } elseif {$section eq "" || ($line ne "" && ![regexp {^ } $line])} {
            error "unparsed line in $report: $line"
        }
    }
    close $in
    if {$section ne "partial"} {
        error "$report lacks the partial annotation count"
    }
    return [list $missing $partial]
}

# Timing around every bank pin, for the budget check. A bank pin has no
# timing node of its own, so we write its driver and the loads behind it,
# each with the share of the driver-to-load wire delay that lies before the
# pin (the Elmore delay to the pin over that to the load, from
# stitch_spef.py). Without parasitics the share is zero.
proc write_bank_pins {path banks} {
    set wires [dict create]
    set table [setting FLAT_PORT_WIRES none]
    if {$table ne "none"} {
        set in [open [need_file $table]]
        gets $in
        while {[gets $in line] >= 0} {
            lassign [split $line "\t"] instance port driver wire behind
            set loads {}
            if {$behind ne "-"} {
                foreach item [split $behind ,] {
                    if {![regexp {^(.*)=([-0-9.]+)$} $item -> load delay]} {
                        error "unparsed load $item in $table"
                    }
                    set share [expr {$wire + $delay > 0 ? $wire / ($wire + $delay) : 0.0}]
                    lappend loads [list $load [format %.4f $share]]
                }
            }
            dict set wires "$instance $port" [list $driver $loads]
        }
        close $in
    }

    # Required times are filled in on demand, and the path iterator does not ask.
    sta::find_requireds

    set out [open $path w]
    puts $out [join {bank pin direction driver driver_cell driver_value driver_arrival_max driver_arrival_min
        load share load_arrival_max load_arrival_min load_required_max load_required_min} "\t"]
    foreach bank $banks {
        foreach pin [get_pins $bank/*] {
            set name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {$name eq "clk"} {
                continue
            }
            if {$table ne "none"} {
                if {![dict exists $wires "$bank $name"]} {
                    error "no wire delay for $bank/$name in $table"
                }
                lassign [dict get $wires "$bank $name"] driver loads
            } else {
                set driver "-"
                set loads {}
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && $net ne "NULL"} {
                    set drivers [sta::net_driver_pins $net]
                    if {[llength $drivers] == 1} {
                        set driver [get_full_name [lindex $drivers 0]]
                    }
                    foreach load [sta::net_load_pins $net] {
                        set inside [string match "$bank/*" [get_full_name $load]]
                        if {$direction eq "input" || !$inside} {
                            lappend loads [list [get_full_name $load] 0.0]
                        }
                    }
                }
            }

            set row [list $bank $name $direction $driver]
            if {$driver eq "-"} {
                lappend row - - - -
            } else {
                set driver_pin [leaf_pin $driver]
                lassign [pin_times $driver_pin] arrival_max arrival_min
                set cell [get_cells -quiet -of_objects $driver_pin]
                lappend row [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}] \
                    [sta::pin_sim_logic_value $driver_pin] $arrival_max $arrival_min
            }
            if {![llength $loads]} {
                puts $out [join [concat $row - - - - - -] "\t"]
            }
            foreach item $loads {
                lassign $item load share
                puts $out [join [concat $row $load $share [pin_times [leaf_pin $load]]] "\t"]
            }
        }
    }
    close $out
}

proc leaf_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "pin $name not found"
    }
    return $pin
}

# Latest and earliest data arrival at a leaf pin and its tightest required
# times, over both edges, from the data paths only, in ps.
proc pin_times {pin} {
    set result {}
    foreach side {max min} {
        set arrival ""
        set required ""
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[string match "*(clock*" [$path tag]]} {
                        continue
                    }
                    set time [$path arrival]
                    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
                        set arrival $time
                    }
                    set need [$path required]
                    if {abs($need) < 1e10 && ($required eq "" || ($side eq "max" ? $need < $required : $need > $required))} {
                        set required $need
                    }
                }
                $paths finish
            }
        }
        lappend result [expr {$arrival eq "" ? "-" : [ps $arrival]}] [expr {$required eq "" ? "-" : [ps $required]}]
    }
    # arrival max, arrival min, required max, required min
    return [list [lindex $result 0] [lindex $result 2] [lindex $result 1] [lindex $result 3]]
}

if {[catch flat_timing message]} {
    puts "FLAT-ERROR: $message"
    puts $::errorInfo
    exit 2
}
exit 0
