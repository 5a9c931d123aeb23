# Escolar-GSU top level
include = ["signoff/gsu_top.limits.toml", "signoff/gsu_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/topflow/results/asap7/gsu_top/entries4096/1_2_yosys.v"
odb = "build/topflow/results/asap7/gsu_top/entries4096/6_final.odb"
gds = "build/topflow/results/asap7/gsu_top/entries4096/6_final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# bank partition, views from the bank's newest database
[[macro]]
name = "gsu_bank"
lef = "build/topflow/bank/entries4096/gsu_bank.lef"
gds = "build/bankflow/results/asap7/gsu_bank/entries4096/6_final.gds"
lib = { slow = "build/topflow/bank/entries4096/gsu_bank_slow.lib", fast = "build/topflow/bank/entries4096/gsu_bank_fast.lib", typical = "build/topflow/bank/entries4096/gsu_bank_typical.lib" }
