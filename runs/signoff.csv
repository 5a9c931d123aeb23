name,figure,value
gsu_bank,bench_accumulates_per_cycle,8
gsu_bank,bench_cycles,16306
gsu_bank,bench_drain_cycles,4096
gsu_bank,cell_area_um2,2166.28
gsu_bank,core_area_um2,11904.3
gsu_bank,die_area_um2,11904.3
gsu_bank,excepted_endpoints,1
gsu_bank,exceptions,2
gsu_bank,hold_slack_ns,0.005332
gsu_bank,period_ns,1.176
gsu_bank,power_mw,35.0221
gsu_bank,setup_slack_ns,0.000248
gsu_bank,synth_cells,15193
gsu_bank,timed_endpoints,10433
gsu_bank,wire_length_um,209889
gsu_top,bench_accumulates_per_cycle,8
gsu_top,bench_cycles,16306
gsu_top,bench_drain_cycles,4096
gsu_top,cell_area_um2,4457.5
gsu_top,core_area_um2,341847
gsu_top,die_area_um2,341847
gsu_top,excepted_endpoints,640
gsu_top,exceptions,7
gsu_top,hold_slack_ns,0.002005
gsu_top,max_delays_ns,1
gsu_top,period_ns,1.176
gsu_top,power_mw,291.145
gsu_top,setup_slack_ns,0.035085
gsu_top,synth_cells,17570
gsu_top,timed_endpoints,29505
gsu_top,wire_length_um,279566
