# gsu_bank, modes func and shift (SIGNOFF_MODE, default func), times in ps
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "gsu_bank.sdc: unknown mode $mode"
}

# clk
set core_period 1176
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# mode
# Sign-off holds scan_en at 0 in func and at 1 in shift. The flow leaves it
# free, so that shift paths get their hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# bus budgets
# A segment between two registers crosses at most one other bank. We split
# the cycle into the launch (clock to output and the way out of a bank), a
# channel, a feedthrough across a bank, a channel, and the capture (the way
# in to a register, with setup). Every bank placement fits this chain, and
# the numbers are kept in shift too.
set launch 300
set channel 60
set feedthrough 260
set capture [expr {$core_period - 35 - $launch - 2 * $channel - $feedthrough}]

# An output must hold until the top's capture registers, which may be
# clocked up to top_skew after the bank's registers, have taken it.
set top_skew 40
set skew_margin 20
set output_hold [expr {-($top_skew + $skew_margin)}]

set far_input [expr {$launch + 2 * $channel + $feedthrough}]
set near_input [expr {$launch + $channel}]
set far_output [expr {2 * $channel + $feedthrough + $capture}]
set near_output [expr {$channel + $capture}]

proc slot_ports {bus slot width} {
    set ports {}
    for {set bit [expr {($slot - 1) * $width}]} {$bit < $slot * $width} {incr bit} {
        lappend ports [get_ports "$bus\[$bit\]"]
    }
    return $ports
}

set word [llength [get_ports {sc_in[*]}]]
set outside [at_mean_arrival clk]

# own scatter word and scan enable, from the top or through one bank
set far_inputs [concat [get_ports {sc_in[*]}] [get_ports scan_en] \
    [slot_ports ft_sc_in 2 $word] [slot_ports ft_dr_in 2 33]]
set_input_delay {*}$outside -max $far_input $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs

# reset and scan_in
# Both reach only a few registers near their pins inside the bank, so they
# give the top more of the cycle than the scatter word: rst_n crosses the
# elbow to the far end of the south arm, and scan_in comes from the last
# top register of a chain.
set_input_delay {*}$outside -max 740 [get_ports rst_n]
set_input_delay {*}$outside -max 900 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in}]

# feedthrough slots 1 and 3, entering straight from a register's bank
set near_inputs [concat [slot_ports ft_sc_in 1 $word] [slot_ports ft_sc_in 3 $word] \
    [slot_ports ft_dr_in 1 33] [slot_ports ft_dr_in 3 33]]
set_input_delay {*}$outside -max $near_input $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs

# own drain word and stations, through one bank before the capture
set far_outputs [concat [get_ports {dr_out[*]}] \
    [slot_ports ft_sc_out 2 $word] [slot_ports ft_dr_out 2 33]]
set_output_delay {*}$outside -max $far_output $far_outputs
set_output_delay {*}$outside -min $output_hold $far_outputs

# scan_out
# In shift it runs across the L to the top's scan_out pin, where the tester
# takes 3,000 ps of the 10,000 ps cycle: the way out gets that and 1,000 ps
# for up to 800 um of buffered wire at the top.
set scan_out_delay [dict get [list func $far_output shift [expr {3000 + 1000}]] $mode]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
if {$mode eq "func"} {
    # The top ANDs every bank's scan_out with scan_en, which is 0 in func,
    # so nothing captures this port in func (gsu_tb asserts that the top's
    # scan_out stays 0 while scan_en is 0).
    set_false_path -to [get_ports scan_out]
}

# feedthrough slots 1 and 3, straight to the capture
set near_outputs [concat [slot_ports ft_sc_out 1 $word] [slot_ports ft_sc_out 3 $word] \
    [slot_ports ft_dr_out 1 33] [slot_ports ft_dr_out 3 33]]
set_output_delay {*}$outside -max $near_output $near_outputs
set_output_delay {*}$outside -min $output_hold $near_outputs
