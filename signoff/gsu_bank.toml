# Escolar-GSU bank partition
include = "signoff/gsu_bank.limits.toml"
design = "designs/gsu_bank.json"

[files]
synth = "build/bankflow/results/asap7/gsu_bank/entries4096/1_2_yosys.v"
odb = "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.odb"
gds = "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_bank.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted after synthesis"

# Synthesis merges registers that always hold equal values. The RTL's
# write masks and write-clock enables of the register files come out as the
# array's write_high, write_low and write_select, and the pipeline's
# look-ahead products and some bits of the drain and clear stages have no
# register of their own in the netlist.
[[retimed]]
registers = ["u_array.g_macro*.u_sram.u_wclk_gate.enable", "u_array.g_macro*.u_sram.write_mask*",
    "u_pipeline.clear*", "u_pipeline.drain*", "u_pipeline.product0_ahead*", "u_pipeline.product1_ahead*"]
reason = "synthesis merges equal registers"

# Bank port budgets, least over the slots of each bus; the SDC has the
# figure of every slot.
[[timing.port]]
name = ["sc_in", "scan_en"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.74]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["ft_sc_in", "ft_dr_in"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "dr_out"
output_ns = [-0.06, 0.841]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.841]

[[timing.port]]
name = ["ft_sc_out", "ft_dr_out"]
output_ns = [-0.06, 0.521]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# hand-off views, committed by make bank-views-update
[[rebuilt]]
committed = "views/gsu_bank/*.lef"
built = "build/handoff/gsu_bank/*.lef"

[[rebuilt]]
committed = "views/gsu_bank/*.lib"
built = "build/handoff/gsu_bank/*.lib"

# Planted faults for the own checks (tests/faults/README.rst). The ones on
# the routed bank are planted only with --release. The floorplan check reads
# the flow's settings, which the flow writes only when asked (vars).
[[fault]]
name = "feedthrough_pin_off_lane"
build = "openroad -python -no_splash -exit tests/faults/shift_pin.py build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb 'ft_sc_out[100]' 1"
command = "make --no-print-directory -C \"$FLOW_HOME\" DESIGN_CONFIG=$PWD/flow/bank/config.mk WORK_HOME=$PWD/build/bankflow vars && BANK_ODB=build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb BANK_VARS=build/bankflow/objects/asap7/gsu_bank/entries4096/vars.tcl openroad -no_init -no_splash -exit -threads 3 tests/checks/check_floorplan.tcl"
says = "ft_sc_out[100] does not line up with ft_sc_in[14]"
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb", "build/bankflow/results/asap7/gsu_bank/entries4096/2_floorplan.odb"]

[[fault]]
name = "macro_supply_open"
build = "openroad -python -no_splash -exit tests/faults/open_macro_supply.py build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"
command = "PLACED_ODB=build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/checks/check_placed.tcl"
says = "/VDD is on no net"
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"]

[[fault]]
name = "placed_scan_link_cut"
build = "openroad -python -no_splash -exit tests/faults/cut_scan_link.py build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"
command = "PLACED_ODB=build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/checks/check_placed.tcl"
says = "scan chain is cut"
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"]

[[fault]]
name = "placed_scan_flop_bypassed"
build = "openroad -python -no_splash -exit tests/faults/bypass_scan_flop.py build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"
command = "PLACED_ODB=build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/checks/check_placed.tcl"
says = "is left out of the scan chain"
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/3_3_place_gp.odb"]

[[fault]]
name = "cell_in_macro_halo"
build = "openroad -python -no_splash -exit tests/faults/cell_in_halo.py build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb"
command = "make --no-print-directory -C \"$FLOW_HOME\" DESIGN_CONFIG=$PWD/flow/bank/config.mk WORK_HOME=$PWD/build/bankflow vars && BANK_ODB=build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb BANK_VARS=build/bankflow/objects/asap7/gsu_bank/entries4096/vars.tcl openroad -no_init -no_splash -exit -threads 3 tests/checks/check_floorplan.tcl"
says = "is inside the halo of"
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/3_place.odb", "build/bankflow/results/asap7/gsu_bank/entries4096/2_floorplan.odb"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/scan/mutate.py cut build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v"
command = "bash tests/scan/run.sh bank"
says = "scan: FAIL"
release = true
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v"]

[[fault]]
name = "slvt_third"
build = "openroad -python -no_splash -exit tests/faults/slvt_cells.py build/bankflow/results/asap7/gsu_bank/entries4096/6_final.odb"
command = "openroad -python -no_splash -exit tests/layout/figures.py bank"
says = "MISS SLVT share"
release = true
needs = ["build/bankflow/results/asap7/gsu_bank/entries4096/2_floorplan.odb", "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.odb"]
