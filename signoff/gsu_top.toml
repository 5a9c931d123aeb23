# Escolar-GSU top level
include = ["signoff/gsu_top.limits.toml", "signoff/gsu_top.sources.toml"]
design = "design.json"
patience = 4

# The flow's results folder; another run's copy is judged with
# -D topflow=FOLDER.
[vars]
topflow = "build/topflow"

[files]
synth = "$topflow/results/asap7/gsu_top/entries4096/1_2_yosys.v"
odb = "$topflow/results/asap7/gsu_top/entries4096/6_final.odb"
gds = "$topflow/results/asap7/gsu_top/entries4096/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, "gsu_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; each bank's scan_in is rewired to its chain and is read only in shift"

# Synthesis replaces the ready register of the gradient stream by three
# registers of its own (u_control._1965_ to _1967_), which the proof can't
# pair with the RTL's.
[[retimed]]
registers = ["u_control.s_axis_tready"]
reason = "synthesis splits the ready register"

# The record's top byte is ignored (doc/interface.rst, gradient record format).
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
    "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 127 to 120 of the gradient record are ignored"

# In func the scan pins are tied off outside. The SDC keeps them on the
# stream's budget (chain 8 on the APB's), only so that every path stays
# constrained.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# clock-domain crossings between clk and pclk (doc/interface.rst,
# configuration transfer)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_config.u_apb_reset_sync.stage1"]
reason = "APB reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core_side.cfg_ack", "u_config.u_core_side.clear_ack", "u_config.u_core_side.load_req",
    "u_config.u_core_side.status_ack", "u_config.u_regs.cfg_req", "u_config.u_regs.clear_req", "u_config.u_regs.status_req"]
reason = "four-phase request and acknowledge levels of the configuration, clear and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_regs.shadow_group", "u_config.u_regs.shadow_scale", "u_config.u_regs.shadow_enable"]
to = ["u_config.u_core_side.cfg_group", "u_config.u_core_side.cfg_scale", "u_config.u_core_side.cfg_enable"]
reason = "the shadow stays frozen from apply until the core's acknowledge, and the core loads it only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_core_side.status_hold"]
to = ["u_config.u_regs.core_status", "u_config.u_regs.drains", "u_config.u_regs.dropped", "u_config.u_regs.merges",
    "u_config.u_regs.records"]
reason = "the core holds the status copy from its capture until the request drops, and the APB side loads it only with the synchronized acknowledge"

# bank partition, views from the bank's newest database
[[macro]]
name = "gsu_bank"
lef = "build/topflow/bank/entries4096/gsu_bank.lef"
gds = "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.gds"
lib = { slow = "build/topflow/bank/entries4096/gsu_bank_slow.lib", fast = "build/topflow/bank/entries4096/gsu_bank_fast.lib", typical = "build/topflow/bank/entries4096/gsu_bank_typical.lib" }

# Planted faults for the own checks (tests/faults/README.rst). The ones on
# the routed top are planted only with --release.
[[fault]]
patch = "tests/faults/tlast_reset.patch"
command = "bash tests/fourstate/run.sh"
says = "m_axis_tlast: unknown at the end"

[[fault]]
patch = "tests/faults/v0_delay_bypass.patch"
command = "bash tests/latency/run.sh"
says = "bank v0: record reaches the input register after edge t+5, not t+6"

# The legalized placement is checked, since global placement may still
# leave station registers in the notch.
[[fault]]
name = "station_in_notch"
build = "openroad -python -no_splash -exit tests/faults/station_in_notch.py build/topflow/results/asap7/gsu_top/entries4096/3_place.odb build/topflow/plan/entries4096/plan.json"
command = "openroad -python -no_splash -exit -threads 3 tests/checks/check_top_floorplan.py build/topflow/results/asap7/gsu_top/entries4096/3_place.odb build/topflow/objects/asap7/gsu_top/entries4096/vars.tcl"
says = "lies in the notch"
needs = ["build/topflow/results/asap7/gsu_top/entries4096/3_place.odb"]

# One session, func at the fast corner, which times the shortened hold
# paths at a quarter of a full run's processor time.
[[fault]]
name = "slvt_hold_buffers"
build = "python3 tests/faults/slvt_hold_buffers.py build/topflow/results/asap7/gsu_top/entries4096/6_final.v"
command = "bash tests/flat/run.sh --modes func --corners fast --no-pins"
says = "flat: failed (1 negative slacks"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.v", "build/topflow/results/asap7/gsu_top/entries4096/6_final.spef",
    "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v", "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.spef"]

# One session, func at the fast corner, the only one in which top run 5
# meets every budget (the slow corner has the pending output hold misses).
[[fault]]
patch = "tests/faults/output_hold_sign.patch"
command = "bash tests/budgets/run.sh --modes func --corners fast"
says = "dr_out hold missed"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.v", "build/topflow/results/asap7/gsu_top/entries4096/6_final.spef",
    "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v", "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.spef"]

[[fault]]
name = "station_off_spine"
build = "openroad -python -no_splash -exit tests/faults/move_station.py build/topflow/results/asap7/gsu_top/entries4096/6_final.odb"
command = "openroad -python -no_splash -exit -threads 3 tests/busplan/bus_plan.py --out build/busplan/bus_plan.rst"
says = "registers of u_station_v2 lie outside the west spine channel"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.odb", "build/topflow/results/asap7/gsu_top/entries4096/6_final.spef",
    "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.odb"]

[[fault]]
name = "scan_out_gate_open"
build = "python3 tests/scan/mutate.py gate build/topflow/results/asap7/gsu_top/entries4096/6_final.v build/topflow/results/asap7/gsu_top/entries4096/6_final.v"
command = "bash tests/scan/run.sh top"
says = "scan: FAIL"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.v", "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v"]

[[fault]]
name = "tlast_port_floating"
build = "python3 tests/faults/float_output.py build/topflow/results/asap7/gsu_top/entries4096/6_final.v m_axis_tlast"
command = "bash tests/fourstate/run.sh --gate"
says = "m_axis_tlast: unknown at the end"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.v", "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v"]

[[fault]]
name = "bank_h3_moved_east"
build = "openroad -python -no_splash -exit tests/layout/moved_bank.py build/topflow/results/asap7/gsu_top/entries4096/6_final.odb build/topflow/results/asap7/gsu_top/entries4096/6_final.odb u_bank_h3 6"
command = "openroad -python -no_splash -exit tests/layout/figures.py top"
says = "MISS channel u_bank_h2_u_bank_h3"
release = true
needs = ["build/topflow/results/asap7/gsu_top/entries4096/6_final.odb"]
