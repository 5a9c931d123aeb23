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
free for the MLP engine's weight memory. The routed bank is in
[runs/gsu_bank_final.png](runs/gsu_bank_final.png): two rows of eight register
files with the logic columns between facing pairs and the central band.

## Status

The design is **not signed off**. The bank's second run (buffered
feedthroughs, ICGx4 clock gates) is routed to GDS with 0 DRC, and its
`signoff run` gives SIGNOFF FAIL on one output 0.3 ps short of its budget
(`ft_dr_out[50]` at SS), with `electrical` open on six feedthrough pins up
to 0.350 ns of slew (limit 0.32) and the unbuffered `scan_out`. A scripted
ECO stage on the routed bank (`make bank-eco`) repairs the slew and the
buffer with 0 DRC, but its full reroute cost the station output 11 ps, so it
is not yet part of `make bank-final` (runs/bank-route-01.rst, run 5).
The top's third run, on that bank's views, routed globally with no overflow
after three fixes (runs/top-route-02.rst, DR-12): M7 kept open over the
banks, the bank's insertion delay taken as its registers' mean arrival, and
a west spine of 11.99 um. Its detailed routing held at 57 violations,
most of them gradient pins that sit on a power strap's vias at the notch's
edge. Capped at eight iterations, it reached GDS with 23 violations
(runs/top-route-02.rst, runs/gsu_top_final.png). On that database
`signoff run --only slack` reads +63.0 ps setup and -36.3 ps hold (FF); the
whole sign-off run of the top was not made in this pass. The routed top
passes the scan shift (9 of 9 chains) and four-state checks; flat timing,
budgets and the bus plan's rewrite are open in `signoff/pending`.

The RTL is frozen at 6c79c3c (the drain FIFO's `m_axis_tlast` reset).
The runs of this pass called for no RTL change: the scan outputs are gated
by `scan_en` in the top's netlist, and the bank's fixes are in its flow.
Later RTL changes need a reason from a report, a review or a failing test.

Figures come from these commits: the bank's first layout from 206cd2e and
its first sign-off from 66f8d34 (runs/bank-route-01.rst,
runs/signoff.csv), the bank's second run and sign-off from 71a9d3c, the
top at global placement from e920904 (runs/top-place-02.rst), the top's
clock tree and global routing from 3e8d3a0 (runs/top-route-02.rst), and the
testbench, coverage and mutant figures from `signoff run` on a83878c.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accumulates per cycle, sustained | 8.0 | 8.0 | testbench `test=workload` |
| full drain | 4,096 cycles | 4,096 cycles | testbench `test=workload` |
| input port to every bank's input register | at most 7 cycles, equal | 7 for all eight banks | `tests/latency` |
| SRAM read to drain port | at most 6 cycles | 6 for all eight banks | `tests/latency` |
| bank setup and hold slack, extracted, slow and fast corners, both modes | met | second run: -0.3 ps setup (`ft_dr_out[50]`, slow), +6.7 ps hold (fast); first run +8.6, +5.1 | bank sign-off, runs/bank-route-01.rst |
| top setup slack at global placement, slow corner | no worse than -59 ps | +117.7 ps | runs/top-place-02.rst |
| top setup and hold after the clock tree (flow's estimate) | met | +28.0 ps, +10.0 ps (run 3) | runs/top-route-02.rst |
| top global routing | no overflow | 0 (run 3) | runs/top-route-02.rst |
| top timing with extracted parasitics | met | setup +63.0 ps; hold -12.4 ps SS, -36.3 ps FF (5 and 24 endpoints) | `signoff run --only slack` on run 3 |
| bank starting utilization | 53% | 53.8% at floorplan (after the scan swap), 56.0% routed | `tests/layout/figures.py bank` |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um, west spine 11.99 um | flow/top/plan.py (run 3) |
| SLVT share | at most 28% of cells | 0.0% (bank, routed); 0.4% (top, routed) | `tests/layout/figures.py` |
| cells per bank | about 21,000 | 17,085 routed, without fill and taps | runs/bank-route-01.rst |
| bank static IR drop | 1.0% | 0.31% | bank sign-off |
| top static IR drop | 2.0% | not run | |
| bank DRC, LVS, routing | clean | clean | bank sign-off |
| bank slew, capacitance, port buffers | met | second run: 6 pins up to 0.350 ns at SS (limit 0.32), `scan_out` unbuffered; first run: clock-gate slew 0.528 ns, 477 feedthrough ports unbuffered | bank sign-off, `signoff/pending` |
| port budgets in all eight contexts | met | 39 misses, worst -112.4 ps (v1) | `tests/budgets/run.sh` on run 3 |
| bus plan against the routed database | matches | not run (no routed top); 32 segments, 0 mismatches at placement | doc/bus_plan.rst |
| scan shift through every chain | passes | bank: 1 chain of 1,245 flops; routed top: 9 of 9 chains pass | `tests/scan/run.sh` |
| no control output unknown after reset | 0 unknown | 0 (RTL); 0 (routed top, gate level) | `tests/fourstate/run.sh` |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 85% (top); bank passes | `signoff run --only mutants` |
| coverage | 90% of lines and branches | passes on both levels | `signoff run --only coverage` |

Closed: specification and review table, reference model and Murphi models,
the RTL (frozen), the self-checking testbench (ten runs, all passing on RTL
and on the bank's synthesized and final netlists), the latency test, the
four-state reset check, constraints of both modes for both levels, the bank
flow to GDS with its clock tree, routing and views for the top, and the top
flow through global routing with nine scan chains.

Open, each with its reason in `signoff/pending` or in the run records: the
bank's last setup, slew and `scan_out` buffer misses (ECO stage), the top's
detailed routing, GDS and sign-off run, the elbow's bottom supply rail, flat
timing across the levels, port budgets in all eight contexts, the bus plan
on a routed top, and the top's scan shift and four-state runs on its routed
netlist.

The four-state check found `m_axis_tlast` unknown after reset until the
first drain; it now has a reset. The testbench catches 28 of 30 mutants over
all modules and 17 of 20 in control logic, and covers 99.6% of lines and
branches. The five survivors are listed with their reasons in the test plan.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges the design and is never changed here),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang` built in), OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, and rumur for the Murphi models.

## Use

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: unit tests, generated cases, latency test, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on the bank, the bank flow through global placement with its floorplan and placed-design checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from the sources to GDS, `signoff run` on the bank and then the top, and the project's own checks (`tests/signoff.sh`); hours, outside CI |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF and SDC |
| `make bank-final`, `make top-final` | one level to GDS (`bank-cts`, `bank-route`, `top-cts`, `top-route` stop earlier) |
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
