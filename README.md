# Escolar-GSU

Escolar-GSU is the hash-grid gradient scatter unit of an on-device
radiance-field training chip. Every cycle at 850 MHz it takes one gradient
record from the MLP engine, finds the eight corners of the record's grid cell,
and adds one weighted FP16 update into each of eight bank partitions of sixteen
SRAM macros. At the end of a batch it drains and clears all eight tables in
lockstep toward the optimizer. It is built in ASAP7 with OpenROAD-flow-scripts
and our own Tcl hooks: eight copies of one hardened bank (`gsu_bank`) in an
L-shaped top (`gsu_top`).

![Routed top level](runs/gsu_top_final.png)

The picture shows the routed top (top run 10, release 1.1): the
eight banks in the two arms, the elbow with the top's logic at the lower
left, and the notch (hatched) kept free for the MLP engine's weight
memory. The routed bank is in [runs/gsu_bank_final.png](runs/gsu_bank_final.png)
and the top at global placement in [runs/gsu_top_place.png](runs/gsu_top_place.png).

| target | specification | measured | run |
| --- | --- | --- | --- |
| accumulates per cycle, sustained | 8.0 | 8.0 | testbench `test=workload` |
| full drain | 4,096 cycles | 4,096 cycles | testbench `test=workload` |
| input port to every bank's input register | at most 7 cycles, equal | 7 for all eight banks | `tests/latency` |
| SRAM read to drain port | at most 6 cycles | 6 for all eight banks | `tests/latency` |
| bank setup and hold, extracted, both corners, both modes | met | +0.2 ps, +5.3 ps | bank run 13, sign-off |
| top setup and hold, extracted, both corners, both modes | met | +35.1 ps, +2.0 ps | top run 10, sign-off |
| flat timing across both levels, both modes, both corners | met, no untimed endpoint | setup +10.7 ps, hold +7.3 ps, 0 untimed | top run 10, `tests/flat/run.sh` |
| port budgets in all eight contexts | met | 0 misses, worst margin +10.3 ps (`u_bank_h0`) | top run 10, `tests/budgets/run.sh`, doc/budgets.rst |
| bus plan against the routed database | matches | 0 mismatches, worst segment slack +370.9 ps | top run 10, doc/bus_plan.rst |
| bank die area (goal) | at most 12,000 um2 | 11,904 um2 | bank run 13, sign-off |
| top die area (goal) | at most 356,000 um2 | 341,847 um2 | top run 10, sign-off |
| bank starting utilization | 53% | 53.8% at floorplan, 56.0% routed | `tests/layout/figures.py bank`, bank run 13 |
| cells per bank | about 21,000 (estimate) | 17,453 routed | `tests/layout/figures.py bank`, bank run 13 |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um, west spine 11.99 um | flow/top/plan.py |
| SLVT share | at most 28% of cells | 0.0% (bank), 0.47% (top) | bank run 13, top run 10, `tests/layout/figures.py` |
| static IR drop | bank 1.0%, top 2.0% of the 3% | bank 0.37%; top 1.87% on the worst rail (VSS) | bank run 13, top run 10, sign-off |
| DRC, LVS, routing | clean | clean at both levels (the top's drc on the deck's 697 of 3,483 windows) | bank run 13, top run 10, sign-off |
| slew and capacitance | met | met at both levels | bank run 13, top run 10, sign-off |
| scan shift through every chain | passes | bank 1 chain of 1,245 flops; top 9 of 9 chains | `tests/scan/run.sh`, bank run 13, top run 10 |
| no control output unknown after reset | 0 unknown | 0 on RTL; 0 at gate level on the final top and bank netlists | `tests/fourstate/run.sh`, `--gate` on top run 10 and bank run 13 |
| mutants caught | 85% of 30, 70% of 20 in control | top 93%, 85%; bank 97%, 95% | bank run 13, top run 10, sign-off |
| coverage | 90% of lines and branches | 99.6% (top), 100% (bank) | bank run 13, top run 10, sign-off |

## Status

**Release 1.1** is signed off: one `SIGNOFF_RELEASE=1 make signoff` from
an empty build folder at e4f54aa (sign-off run 5, runs/signoff-05.rst) built
the bank (run 13) and the top (run 10) to GDS with their ECO and touch-up
stages, `signoff run --release` read **SIGNOFF PASS** on `gsu_bank` (31
checks) and on `gsu_top` (31 checks, drc included), and every project script
passed on the same databases: flat timing, budgets (0 misses in all eight
contexts), bus plan, scan, four-state on RTL and at gate level on the final
netlists, latency, SLVT share, utilization and channel widths (`17 passed,
0 missed`). `signoff/pending` is empty. The tag `v1.1` marks the commit
that records this run. Since e4f54aa only documents and run records have
changed. Release 1.0 (sign-off run 4 at c405ae5, runs/signoff-04.rst) has
the same layout and figures.

Closed: the specification, review table, reference and Murphi models, the
frozen RTL (6c79c3c), the self-checking testbench, the constraints of both
modes for both levels, both levels to sign-off, the hand-off views
(`make views`, the bank's committed in `views/gsu_bank`), doc/budgets.rst,
doc/bus_plan.rst and doc/integration.rst on this run.

Open: nothing that keeps the release from sign-off. Weaknesses that stay
listed (runs/signoff-05.rst): the touch-up stage's `TOUCH_UNBUFFER` and
`TOUCH_SPLIT` name cells of this build's ECO stage and stop the stage after
an upstream change removes them; comments in flow/top/config.mk count in
the top flow's digest; the touch-up stage's own STA reads -28.6 ps on the
FIFO paths from the ECO stage's SPEF (sign-off +35.1 ps, flat +10.7 ps); the
top's hold margin at the slow corner is thin (+2.0 ps); the top's drc ran on
the deck's 697 of 3,483 windows; the gate-level four-state check watches
2,549 `clk` cycles after reset, against 25,508 on RTL; the hand-off SDCs
are compared with their writing session by worst slack and by the sum and
count of endpoint slacks, so a change that moves no slack would not show,
and they carry no comments (the reasons for each exception stand in
`constraints/`).

Figures come from: bank run 13 and top run 10 of sign-off run 5 at e4f54aa
(runs/signoff-05.rst). runs/signoff.csv holds top run 9 and bank run 11,
whose figures are the same. The history of the runs is in runs/index.rst.

## Exit criteria

| criterion | figure | run | commit |
| --- | --- | --- | --- |
| flat timing with extracted parasitics closes across both levels in every mode at both corners | met: func setup +10.7 ps at the slow corner, hold +7.3 ps at the fast corner, shift met, no untimed endpoint | top run 10, `tests/flat/run.sh` | e4f54aa |
| each bank meets its budgets in all eight contexts | met: 0 misses in both modes at both corners, worst margin +10.3 ps (`u_bank_h0`); doc/budgets.rst | top run 10, `tests/budgets/run.sh` | e4f54aa |
| simulation shows the fixed latencies, equal for all banks, and the sustained throughput | met: 7 cycles to every bank, 6 from the SRAM read to the drain port, 8.0 accumulates per cycle on RTL; the testbench passes on the gate-level netlists of both levels in sign-off (gatesim) | `tests/latency` and `test=workload`; bank run 13 and top run 10, sign-off | e4f54aa |
| the bus plan matches the routed database | met: 0 mismatches, worst segment +370.9 ps; doc/bus_plan.rst | top run 10, `tests/busplan/bus_plan.py` | e4f54aa |

The testbench catches 28 of 30 mutants over all modules and 17 of 20 in
control logic on the top, and 29 of 30 and 19 of 20 on the bank. The
survivors are listed with their reasons in doc/test_plan.rst (Mutants);
the bank's two change no output that the specification defines, which
`make mutant-proofs` shows by proof and lockstep simulation.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges the design and is never changed here),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang` built in), OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, Rumur (the distribution's package `rumur`) for the Murphi models, and
SymbiYosys with Yices for the mutant proofs.

## Use

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: unit tests, generated cases, latency test, the budget check's self-test, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on the bank, the bank flow through legalized placement with its placed-design checks (macros, supplies, the scan chain through every flop) and floorplan checks (outline, starting utilization within 1 point, macro rows and halos, pins), and `signoff run --early` on both levels |
| `make signoff` | both levels from the sources to GDS (the top's flow up to its detailed route beside the bank's), `signoff run` on the bank beside the top's flow and on the top beside the project's own checks (`tests/signoff.sh`); about 4 hours on 15 cores, outside CI. `SIGNOFF_REUSE=1` keeps the stages that `build/` holds whose inputs' contents are unchanged; `SIGNOFF_RELEASE=1` runs `signoff run --release`, under which an open item fails |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, and an SDC for each sign-off mode and corner that reads without the sign-off command (doc/integration.rst, Port timing) |
| `make bank-views-update` | copies the bank's abstract and Liberty views, built from the routed bank, into `views/gsu_bank`, which the top reads |
| `make pictures` | the layout pictures of both routed levels in `runs/` |
| `make bank-final`, `make top-final` | one level to GDS with its ECO and touch-up stages (`bank-cts`, `bank-route`, `bank-eco`, `top-cts`, `top-route`, `top-eco` stop earlier) |
| `make model` | both Murphi models and the counterexample variants (outside CI, about 4 minutes) |
| `make mutant-proofs` | the proofs and lockstep runs for the bank's two surviving mutants in `tests/mutants` (outside CI, about 4.5 minutes) |
| `make bank-place` | bank synthesis, floorplan and global placement (`BANK_ENTRIES=2048` or `8192` for the other sizes); `make bank-legal` goes on to the legalized placement |
| `make top-place` | top synthesis on the committed bank views, L floorplan and global placement |
| `make top-ir` | IR drop estimate of the placed top's grid, from the sign-off sources and the bank's sign-off power (fails above 2%) |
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
| `views/` | the bank's committed hand-off views (abstract, Liberty at three corners), generated by `make bank-views-update` |
| `doc/` | plan, interface, design review, test plan, models, integration notes, bank budgets and bus plan (the last two generated) |
| `runs/` | run table, run records, layout pictures |
