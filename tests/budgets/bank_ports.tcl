# Worst setup and hold slack behind each port group of the routed bank, for
# the derivation of its budgets (doc/plan.rst, Budgets)
set corner $::env(PORTS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set speed [dict get {SS SS FF FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform/asap7sc7p5t_${kind}_${vt}_${speed}_nldm_*.lib*]
        if {![llength $found]} {
            error "bank_ports: no $kind $vt $speed library"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/fakeregfile_128x64.lib
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PORTS_MODE)
read_sdc $::env(PORTS_SDC)

# port groups: bus and feedthrough slot
proc group_of {port} {
    if {[regexp {^(ft_sc_in|ft_sc_out)\[(\d+)\]$} $port -> bus bit]} {
        return $bus.[expr {$bit / 86 + 1}]
    }
    if {[regexp {^(ft_dr_in|ft_dr_out)\[(\d+)\]$} $port -> bus bit]} {
        return $bus.[expr {$bit / 33 + 1}]
    }
    regsub {\[\d+\]$} $port {} port
    return $port
}

set out [open $::env(PORTS_OUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk}} continue
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        if {![llength $paths]} {
            puts $out "$corner $::env(PORTS_MODE) [group_of $name] $name $direction $side untimed"
            continue
        }
        set path [lindex $paths 0]
        puts $out [format "%s %s %s %s %s %s %.1f" $corner $::env(PORTS_MODE) [group_of $name] $name \
            $direction $side [get_property $path slack]]
    }
}
close $out
