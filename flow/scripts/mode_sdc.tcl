# Hand-off SDC of a level in one sign-off mode and corner
# With SDC_OUT set, the committed SDC is read in the mode SIGNOFF_MODE and
# written back resolved. Without it, SDC_IN is read on its own, as an
# integrator would, and only the slacks are reported.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
read_db $::env(VIEW_DB)

set corner_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) [string map [list CORNER $corner] $::env(VIEW_MACRO_LIBS)]] {
    read_liberty $lib
}

# parasitics
# A routed database is read with its extracted parasitics, a placed one
# with the placement estimate. The SDC measures the clock's mean arrival on
# them, and they are read again after it, since a load set later is timed
# wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
set stage 1
regexp {^([0-9])_} [file tail $::env(VIEW_DB)] -> stage
set spef [file rootname $::env(VIEW_DB)].spef
proc parasitics {} {
    global stage spef
    if {$stage >= 5} {
        if {![file exists $spef]} {
            error "mode_sdc.tcl: routed database without $spef"
        }
        read_spef $spef
    } elseif {$stage >= 3} {
        estimate_parasitics -placement
    }
}
parasitics

# The resolved file must not lean on the sign-off helper, so it is read in
# a session that has never sourced it.
set writing [info exists ::env(SDC_OUT)]
if {$writing} {
    if {$::env(SIGNOFF_MODE) ni {func shift}} {
        error "mode_sdc.tcl: unknown mode $::env(SIGNOFF_MODE)"
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_IN)
    set_propagated_clock [all_clocks]
} else {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        error "mode_sdc.tcl: the written SDC is read without SIGNOFF_MODE"
    }
    read_sdc $::env(SDC_IN)
    if {[info commands at_mean_arrival] ne ""} {
        error "mode_sdc.tcl: $::env(SDC_IN) sources the sign-off helper"
    }
}

parasitics

# slacks
# Both sessions print the same line, which the make rule compares: the
# worst slacks, and the sum and count of every endpoint's finite slack, so
# that a constraint lost off the worst path shows too.
set line [format "mode_sdc: %s %s" $name $corner]
foreach side {max min} {
    set sum 0.0
    set timed 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set sum [expr {$sum + $slack}]
            incr timed
        }
    }
    append line [format " %s worst %.4f sum %.4f timed %d" $side \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] $sum $timed]
}
puts $line

if {$writing} {
    write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
}
