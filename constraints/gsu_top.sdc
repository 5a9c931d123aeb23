# gsu_top, modes func and shift (SIGNOFF_MODE, default func), times in ps
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "gsu_top.sdc: unknown mode $mode"
}

# clk and pclk
create_clock -name clk -period [dict get {func 1176 shift 10000} $mode] [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only. They are seen here only in
# flat timing, with the bank netlists read in.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
}

# mode
# Sign-off holds scan_en at 0 in func and at 1 in shift. The flow leaves it
# free, so that shift paths get their hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# gradient stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set stream_out [get_ports s_axis_tready]

# drain stream
set drain_in [get_ports m_axis_tready]
set drain_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# scan, chains 0 to 7 on clk and chain 8 on pclk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# In shift the tester budget covers every core port. In func the scan pins
# are tied off outside, and they keep the stream budget only so that every
# path stays constrained.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 3000 [concat $stream_in $drain_in $scan_core_in]
    set_output_delay {*}$core -max 3000 [concat $stream_out $drain_out $scan_core_out]
} else {
    set_input_delay {*}$core -max 470 [concat $stream_in $scan_core_in]
    set_output_delay {*}$core -max 470 [concat $stream_out $scan_core_out]
    set_input_delay {*}$core -max 590 $drain_in
    set_output_delay {*}$core -max 590 $drain_out
}
# The flow leaves scan_en free (see mode above) and so times every scan
# port at the functional period, though they switch only in shift. There a
# scan path has 10000 - 3000 = 7000 ps, across the whole L to the far banks.
# The flow gives the scan ports that same window on its 1176 ps clock, so
# their paths stay timed and repaired without a functional-rate target.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max [expr {1176 - 7000}] $scan_core_in
    set_output_delay {*}$core -max [expr {1176 - 7000}] $scan_core_out
}
set_input_delay {*}$core -min 0 [concat $stream_in $drain_in $scan_core_in]
set_output_delay {*}$core -min 0 [concat $stream_out $drain_out $scan_core_out]

# APB, with scan chain 8 in shift
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

set scan_apb_in [get_ports {scan_in[8]}]
set scan_apb_out [get_ports {scan_out[8]}]
set scan_apb_delay [dict get {func 4500 shift 3000} $mode]
set_input_delay {*}$apb -max $scan_apb_delay $scan_apb_in
set_input_delay {*}$apb -min 0 $scan_apb_in
set_output_delay {*}$apb -max $scan_apb_delay $scan_apb_out
set_output_delay {*}$apb -min 0 $scan_apb_out

# resets
# rst_n and presetn are asynchronous at the pins and go straight into a
# two-flop synchronizer. We bound the wire to it and drop its hold check,
# which the synchronizer makes meaningless.
# Each also gets a zero input delay on its own clock, so that the
# synchronizer's first stage counts as constrained. The delay counts from
# the clock's edge at the port, not from the registers' mean arrival, so
# the 1 ns bound is the wire's alone however late the tree clocks them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
proc crossing {from to} {
    foreach pin [all_registers -clock $to -data_pins] {
        set captured([get_full_name $pin]) 1
    }
    set capture {}
    foreach pin [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only -flat] {
        if {[info exists captured([get_full_name $pin])]} {
            lappend capture $pin
        }
    }
    foreach cell [all_registers -clock $from -cells] {
        set launching([get_full_name $cell]) 1
    }
    set launch {}
    foreach cell [get_fanin -to $capture -flat -only_cells] {
        if {[info exists launching([get_full_name $cell])]} {
            lappend launch $cell
        }
    }
    if {![llength $launch] || ![llength $capture]} {
        error "gsu_top.sdc: no registers cross from $from to $to"
    }
    return [list $launch $capture]
}

# Every clk to pclk path ends at a gsu_sync first stage or at a register that
# a synchronized handshake holds stable. We bound each to 1 ns so the
# handshake timing holds, and drop the hold check, which the handshake makes
# meaningless.
if {[info exists ::env(SIGNOFF_MODE)]} {
    lassign [crossing clk pclk] launch capture
    set_max_delay 1000 -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture

    # The pclk to clk side is bounded and freed of hold for the same reason.
    lassign [crossing pclk clk] launch capture
    set_max_delay 1000 -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
} else {
    # The flow swaps every flop for a scan flop after reading this file, and
    # exceptions on the old registers would be left empty. It bounds the same
    # crossing paths by their clocks instead.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

    # pclk to clk, the same crossing paths by their clocks
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
