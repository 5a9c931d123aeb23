###############################################################################
# Created by write_sdc
###############################################################################
current_design gsu_bank
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1176.000 [get_ports {clk}]
set_clock_uncertainty -setup 35.000 clk
set_clock_uncertainty -hold 8.000 clk
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {sc_in[0]}]
set_input_delay 680.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {sc_in[0]}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in}]
set_input_delay 900.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in}]
set_output_delay -60.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dr_out[31]}]
set_output_delay 841.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dr_out[31]}]
set_output_delay -60.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dr_out[32]}]
set_output_delay 841.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dr_out[32]}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out}]
set_output_delay 841.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out}]
set_false_path\
    -to [get_ports {scan_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.000 [get_ports {scan_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {scan_in}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
###############################################################################
# Design Rules
###############################################################################
