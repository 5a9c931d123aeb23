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

The design is **not signed off** as a whole.

The bank is: `make bank-final` (with its ECO stage) reads **SIGNOFF PASS**
with 27 checks passed: setup +19.8 ps, hold +7.3 ps, IR drop 0.33%, no DRC,
LVS or routing violation (runs/bank-route-01.rst, run 7).

The top, as `make top-final` now builds it (run 5 with its ECO stage and
the touch-up stage), was judged by a partial `signoff run` (slack,
electrical, grid, ir, routing, lvs; runs/top-route-07.rst):

- met: setup +9.6 ps and hold +4.8 ps in both modes at every corner; no
  pin over a slew or capacitance limit; IR drop at most 1.86%
  (limit 2%, DR-13); the grid in one piece;
- open: 15 detailed-routing violations, 11 of them in the elbow's corner
  (x = 140.4 to 151.5 um, y = 77.8 to 82.4 um) against the rail via
  stacks, 3 at `u_bank_v0`'s east edge and one M3 spacing at (83.7, 31.3)
  um, with the 2 LVS shorts they make.

Its drc (`signoff run --only drc`, 56 min) fails only rule M6.AUX.3, 2
markers of the M6 short at `u_bank_v0`'s edge, under its pending row. The
last whole sign-off run (drc
included), on the same run before the touch-up stage, read **SIGNOFF
OPEN** with 25 checks passed and open only on items with a pending row:
the same 15 routing violations and 2 LVS shorts, 2 DRC markers
(M6.AUX.3) of the M6 short at `u_bank_v0`'s edge, and the slew pin that the
touch-up stage has since removed (`place4488/A`, 0.44 ns at SS against
0.32, at the end of a 170 um wire over `u_bank_h0`) (runs/top-route-06.rst).

On the same database the project's own checks read: flat timing across
the hierarchy met in every mode and corner (func slow setup +15.7 ps, worst
hold +4.8 ps, func fast), the bus plan matching the routed database (0
mismatches), 9 of 9 scan chains shifting, no control output unknown after
reset, the latency test passing, and 32 port budget misses (worst -129.5 ps,
`scan_in` of `u_bank_h3` in func) (runs/top-route-07.rst).

Why the corner stays open, from three trials after the ECO stage on copies
of its database (runs/top-route-06.rst, runs/top-route-07.rst): taking the
rail via stacks out of the corner cleared its routing but raised the VDD
drop there to 2.38% (sign-off), and our own estimate reads 2.70% with only
the one stack column at x = 151.2 um taken out, so the stacks stay; moving
the 79 hold buffers that stood on the corner's stack columns moved the
violations with them (31 left, at the next columns west). The corner holds
546 hold buffers, most on paths from the launch registers to the spine
stations, which are clocked 119 to 141 ps later and have over 800 ps of
setup slack. The next step is a later clock on the launch registers and
wider launch and input fences, judged at the tree and at global placement;
it needs the top built again from its tree.

The touch-up stage (`flow/top/eco_touch.tcl`, part of `make top-final`)
puts a buffer halfway along each wire over the slew limit, judged on the
routed database's own extraction, and routes again only the nets it cuts.
Its two trials that also rerouted the corner's nets ended with 46 and 31
violations (runs/top-route-07.rst).

The corner stage's GDS, which put flipped cells one row off, was explained:
its copied work folder kept a `klayout.lyt` whose relative LEF paths no
longer resolved. `make bank-final` and `make top-final` now fail on any
unexpected warning of the GDS merge (`flow/scripts/check_merge.sh`).

The RTL is frozen at 6c79c3c (the drain FIFO's `m_axis_tlast` reset).
No run since called for an RTL change.
Later RTL changes need a reason from a report, a review or a failing test.

Figures come from these commits: the bank's run 7 and its sign-off from
620f250 with the flow change of a9e46b8 (runs/bank-route-01.rst,
runs/signoff.csv); the top's run 5 from d632d3d with the ECO stage of
fa10a01 (runs/top-route-05.rst), its whole sign-off run and the own checks
on it with the configuration and scripts of aea127f, and the corner stage's
trial from aca2c78 (runs/top-route-06.rst); the touch-up stage's trials
and the drop estimate with a stack column out from 26c7d68 and 198f4e8, and
the taken touch-up stage, its partial sign-off run and the own checks on it
with the script of 198f4e8 and the configuration of 8ea85a1
(runs/top-route-07.rst); the grid estimates from 620f250 and 9199db2
(runs/top-grid-01.rst); the top at global placement from e920904
(runs/top-place-02.rst); the top's run 3 from 3e8d3a0 (runs/top-route-02.rst,
runs/top-route-03.rst); and the testbench, coverage and mutant figures from
`signoff run` on a83878c.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accumulates per cycle, sustained | 8.0 | 8.0 | testbench `test=workload` |
| full drain | 4,096 cycles | 4,096 cycles | testbench `test=workload` |
| input port to every bank's input register | at most 7 cycles, equal | 7 for all eight banks | `tests/latency` |
| SRAM read to drain port | at most 6 cycles | 6 for all eight banks | `tests/latency` |
| bank setup and hold slack, extracted, slow and fast corners, both modes | met | run 7: +19.8 ps setup, +7.3 ps hold; run 5: -0.3 ps setup (`ft_dr_out[50]`, slow), +6.7 ps hold | bank sign-off, runs/bank-route-01.rst |
| top setup slack at global placement, slow corner | no worse than -59 ps | +117.7 ps | runs/top-place-02.rst |
| top setup and hold after the clock tree (flow's estimate) | met | +28.0 ps, +10.0 ps (run 3) | runs/top-route-02.rst |
| top global routing | no overflow | 0 (run 3); rebuilt top on the new grid: 1, stops after the timing repair (run 4b); 0 at 10% held back (run 5) | runs/top-route-02.rst, runs/top-route-04.rst, runs/top-route-05.rst |
| top timing with extracted parasitics | met | run 5 after the touch-up stage: setup +9.6 ps, hold +4.8 ps (partial sign-off); after the ECO stage: +9.8, +3.9 ps (whole sign-off); run 3 after its ECO stage: +59.0, -13.3 ps | top sign-off, runs/top-route-07.rst, runs/top-route-06.rst, runs/top-route-03.rst |
| flat timing across the hierarchy, both modes, both corners | met | run 5 after the touch-up stage: setup +15.7 ps, hold +4.8 ps (func fast); after the ECO stage: +16.6, +3.9 ps; run 3: hold -21.1 ps | `tests/flat/run.sh`, runs/top-route-07.rst |
| bank starting utilization | 53% | 53.8% at floorplan (after the scan swap), 55.8% routed (run 7) | `tests/layout/figures.py bank` |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um, west spine 11.99 um | flow/top/plan.py (run 3) |
| SLVT share | at most 28% of cells | 0.0% (bank, routed); 0.44% (top, run 5 routed) | `tests/layout/figures.py` |
| cells per bank | about 21,000 | 17,177 routed (run 7), without fill and taps | runs/bank-route-01.rst |
| bank static IR drop | 1.0% | 0.33% (run 7) | bank sign-off |
| top static IR drop | 2.0% | run 3 after the ECO stage: VDD 5.19%, VSS 40.2% (sign-off); new grid on the placed top: 1.88%, 1.87% (own estimate); run 5 after the ECO stage: VDD 1.81%, VSS 1.86%; after the touch-up stage: at most 1.86% (partial sign-off) | top sign-off, `make top-ir`, DR-13 |
| bank DRC, LVS, routing | clean | clean | bank sign-off |
| top DRC, LVS, routing | clean | run 5 after the touch-up stage: 15 routing violations, 2 LVS shorts, DRC 2 markers of M6.AUX.3 (the M6 short); after the ECO stage: the same 15 and 2, DRC 2 markers of one rule (M6.AUX.3, the M6 short); run 3 after its ECO stage: one short, DRC 1 rule | top sign-off, runs/top-route-07.rst, runs/top-route-06.rst |
| bank slew, capacitance, port buffers | met | run 7: met; run 5: 6 pins up to 0.350 ns at SS (limit 0.32), `scan_out` unbuffered | bank sign-off |
| top slew and capacitance | met | run 5 after the touch-up stage: met (partial sign-off); after the ECO stage: `place4488/A` 0.44 ns at SS (limit 0.32) | top sign-off, runs/top-route-07.rst |
| port budgets in all eight contexts | met | run 5 after the touch-up stage: 32 misses, worst -129.5 ps (h3, `scan_in` in func); after the ECO stage: 33, -117.8 ps; run 3: 39, -112.2 ps (v1) | `tests/budgets/run.sh`, runs/top-route-07.rst |
| bus plan against the routed database | matches | run 5 after the touch-up stage: 0 mismatches, worst segment slack +406.4 ps | doc/bus_plan.rst |
| scan shift through every chain | passes | bank: 1 chain of 1,245 flops (run 7); routed top, run 5 after the touch-up stage: 9 of 9 chains pass | `tests/scan/run.sh` |
| no control output unknown after reset | 0 unknown | 0 (RTL); 0 (routed top, run 5, gate level) | `tests/fourstate/run.sh` |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 85% (top); bank passes | `signoff run --only mutants` |
| coverage | 90% of lines and branches | passes on both levels | `signoff run --only coverage` |

Closed: specification and review table, reference model and Murphi models,
the RTL (frozen), the self-checking testbench (ten runs, all passing on RTL
and on the bank's synthesized and final netlists), the latency test, the
four-state reset check, constraints of both modes for both levels, the bank
flow to GDS with its clock tree, routing, ECO stage and views for the top,
the bank's sign-off (SIGNOFF PASS), the top flow
to GDS with its ECO stage, a whole sign-off run of each level, the bus plan
on the routed top, the top's scan shift and four-state runs on its
routed netlist, the top's IR drop on both rails, its timing with extracted
parasitics, and flat timing across the levels in every mode and corner.

Open, each with its reason in `signoff/pending` or in the run records: the
top's routing violations in the elbow's corner and at `u_bank_v0`'s edge
(with the DRC and LVS items they make) and port budgets in all eight
contexts.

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
| `doc/` | plan, interface, design review, test plan, models |
| `runs/` | run table, run records, layout pictures |
