# Escolar-GSU

Escolar-GSU is the hash-grid gradient scatter unit of an on-device
radiance-field training chip. Every cycle at 850 MHz it takes one gradient
record from the MLP engine, finds the eight corners of the record's grid cell,
and adds one weighted FP16 update into each of eight bank partitions of sixteen
SRAM macros. At the end of a batch it drains and clears all eight tables in
lockstep toward the optimizer. It is built in ASAP7 with OpenROAD-flow-scripts
and our own Tcl hooks: eight copies of one hardened bank (`gsu_bank`) in an
L-shaped top (`gsu_top`).

![Top level at global placement](runs/gsu_top_place.png)

The picture shows the top at global placement: the eight bank abstracts in
the two arms, the elbow with the top's logic, and the notch (hatched) kept
free for the MLP engine's weight memory.

## Status

The design is **not signed off**. It has reached global placement at both
levels. Clock trees, routing, GDS and a whole `signoff run` are the next
work. The bank figures below come from commit 33e2cb4, the top's from
the commit that added runs/top-place-02.rst, and the testbench and mutant figures from `signoff run --only
design,bench,mutants` on c6a9174. Each row names its run
record in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accumulates per cycle, sustained | 8.0 | 8.0 | testbench `test=workload` |
| full drain | 4,096 cycles | 4,096 cycles | testbench `test=workload` |
| input port to every bank's input register | at most 7 cycles, equal | 7 for all eight banks | `tests/latency` |
| SRAM read to drain port | at most 6 cycles | 6 for all eight banks | `tests/latency` |
| bank setup slack at global placement, slow corner | no worse than -59 ps | +10.9 ps | runs/bank-place-01.rst |
| top setup slack at global placement, slow corner | no worse than -59 ps | +117.7 ps | runs/top-place-02.rst |
| bank starting utilization | 53% | 53.0% at floorplan, 54.0% placed | runs/bank-place-01.rst |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um | runs/top-place-01.rst |
| SLVT share | at most 28% of cells | 0% (bank); top 28.3% after synthesis, 0.0% after the swap at placement | synthesis reports |
| cells per bank | about 21,000 | 15,209 | runs/bank-place-01.rst |
| cells at the top | about 14,000 | 17,579 | runs/top-place-01.rst |
| timing with extracted parasitics, both corners, both modes | met | not run | |
| static IR drop | 3% per rail (1.0% bank, 2.0% top) | not run | |
| port budgets in all eight contexts | met | not run | |
| bus plan against the routed database | matches | not run (no routed database) | |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 85% | `signoff run --only mutants` |

Closed: specification and review table, reference model and Murphi models,
the full RTL, the self-checking testbench (ten runs, all passing), the
latency test, constraints of both modes for both levels, the bank flow
through global placement at 2,048, 4,096 and 8,192 entries, and the top flow
through global placement.

Open, each with its reason in `signoff/pending` once a whole sign-off run
exists: scan stitching at the top, clock trees, routing, GDS, bank views from
a routed bank, extracted timing at both corners, IR drop, DRC and LVS, flat
timing across the levels, port budgets in all eight contexts, the bus plan,
and the scan shift and four-state simulations.

The testbench catches 28 of 30 mutants over all modules and 17 of 20 in
control logic, and covers 99.6% of lines and branches. The five survivors are
listed with their reasons in the test plan.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges the design and is never changed here),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang` built in), OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, and rumur for the Murphi models.

## Use

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: unit tests, generated cases, latency test, `signoff run --only lock,design,bench,mutants` on the top and `lock,design,bench` on the bank, the bank flow through global placement with its floorplan and placed-design checks, and `signoff run --early` on both levels |
| `make model` | both Murphi models and the counterexample variants (outside CI, about 4 minutes) |
| `make bank-place` | bank synthesis, floorplan and global placement (`BANK_ENTRIES=2048` or `8192` for the other sizes) |
| `make top-place` | bank views, top synthesis, L floorplan and global placement |
| `make cases` | regenerates `tests/cases` from the reference model and compares |

Build results go to `build/`, which may be a link to a folder elsewhere.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation model of the register-file macro |
| `tb/` | top-level testbench |
| `tests/` | unit tests, latency test, generated cases, own checks |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, design review, test plan, models |
| `runs/` | run table, run records, layout pictures |
