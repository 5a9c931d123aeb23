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

The design is **not signed off** as a whole. The bank is: rebuilt from
its sources with its ECO stage, which is now part of `make bank-final`, it
reads **SIGNOFF PASS** with 27 checks passed (setup +19.8 ps, hold +7.3 ps,
IR drop 0.33%, no DRC, LVS or routing violation; runs/bank-route-01.rst,
run 7).

The top's run 3 had its first whole `signoff run`: SIGNOFF FAIL with 16
checks passed (runs/top-route-03.rst). Its configuration has since gained
the clock-domain crossings, the ignored record byte, a split register and
the scan ports' func budgets, and structure, crossings, sdc, equiv and rtl
then pass on that database. The top's ECO stage, now part of
`make top-final`, moves nine gradient pins off a strap's via stack, buffers
the scan outputs, repairs slew and hold on extracted parasitics, empties the
elbow's bottom row (whose VSS rail had no via to the grid) and routes the
top again. After it the top reads hold -4.0 ps FF and -13.3 ps SS (was
-36.3 and -12.4), one short at `u_bank_v0`'s edge (was 23 routing
violations), one pin of 0.373 ns slew, the grid in one piece, and SIGNOFF
FAIL with 22 checks passed (setup +59.0 ps) (runs/top-route-03.rst, runs/gsu_top_final.png). With VSS in one
piece its drop is judged for the first time and reads 40.2% at the south
arm's top edge, where the straps have no via to the edge rail.

The top's grid was redrawn for its IR drop (DR-13): M7 straps every
5.4 um, M8 and M9 straps of 2 um every 6.25 um, each bump feeding the straps
under its pad, and vias on the rails beside the banks and under the notch.
Sign-off's `ir` check needs routed nets, so the grid was judged on the
placed top with `make top-ir`, an estimate of our own that read 5.27% on
the old grid (sign-off 5.19%) and reads 1.88% (VDD) and 1.87% (VSS) on the
new one (runs/top-grid-01.rst). The top was rebuilt on that grid and the
signed-off bank (runs/top-route-04.rst). A rail via stack on every M7
strap left 16 overflows at the elbow's corner and stopped global routing;
with the stacks thinned in the elbow (`flow/top/rail_stacks.tcl`) one
overflow was left, at the foot of the west spine beside `u_bank_v0`'s
south-east corner, where the west arm's buses turn up the spine. With the
global router holding back 10% of M2 to M7 instead of 15%
(`TOP_GRT_ADJUST`), run 5 routed globally with no overflow and passed both
incremental routes (runs/top-route-05.rst). Its detailed route ended with
119 violations, nearly all in the elbow's corner under `u_bank_v0`, where
the launch and input fences meet and the cells cover up to 76% of the
area. A whole `signoff run` of that route before the ECO stage (on a copy,
`-D topflow=`) read the top's VDD drop at 1.81% (limit 2%), the first
sign-off figure on the new grid; VSS was not judged, since the elbow's
bottom row, which the ECO stage empties, is still cut off from the grid.
After the ECO stage (15 violations left by its router, all in that corner
and at `u_bank_v0`'s edge), a whole sign-off run of run 5 (`--record`,
drc included) reads **SIGNOFF OPEN**, 25 checks passed, open only on items
with a pending row: setup +9.8 ps and hold +3.9 ps, met in every mode and
corner; IR drop VDD 1.81% and VSS 1.86%, met on both rails (DR-13); the
grid in one piece; the corner's 15 routing violations (2 shorts in lvs),
2 DRC markers of the M6 short at `u_bank_v0`'s edge, and one slew pin,
0.44 ns on the reset to `u_bank_h3` (runs/top-route-06.rst,
runs/gsu_top_final.png). On the same database flat timing across the
hierarchy is met in every mode and corner (worst hold +3.9 ps, func fast),
the bus plan matches the routed database, all nine scan chains shift, and
no control output is unknown after reset; the port budgets still miss 33
times (worst -117.8 ps, `u_bank_h3`).

A second ECO stage for the corner and the slew pin was tried
(`flow/top/eco_corner.tcl`, `make top-corner`): slew repaired again with a
wider margin, the rail via stacks taken out of the corner, and the top
routed again in detail. It cut the routing violations from 15 to 4, but
a partial sign-off run on it failed the VDD drop inside the corner (2.38%,
limit 2%), left the slew pin (0.46 ns) and could not trace lvs (its GDS
puts cells one row from their database places, cause not found). It is
not part of `make top-final`: the corner needs fewer cells, not fewer
stacks (runs/top-route-06.rst).

Open: the routing violations in the elbow's corner and at `u_bank_v0`'s
edge (and the DRC and LVS items they make), the slew pin on the reset to
`u_bank_h3`, and the port budgets. Each item has its row in
`signoff/pending`, and the routing runs are in runs/top-route-04.rst to
runs/top-route-06.rst.

The RTL is frozen at 6c79c3c (the drain FIFO's `m_axis_tlast` reset).
No run since called for an RTL change.
Later RTL changes need a reason from a report, a review or a failing test.

Figures come from these commits: the bank's run 7 and its sign-off from
620f250 with the flow change of a9e46b8 (runs/bank-route-01.rst,
runs/signoff.csv), the grid estimates from 620f250 and 9199db2 (runs/top-grid-01.rst), the rebuilt top's runs 4a and 4b from 620f250 and 9199db2 (runs/top-route-04.rst), run 5, its sign-off before the ECO stage and its partial sign-off after it from d632d3d with the ECO stage of fa10a01 (runs/top-route-05.rst), the whole sign-off run of run 5 after its ECO stage and the own checks on it (flat timing, budgets, bus plan, scan, four-state, layout figures, latency) with the configuration and scripts of aea127f, and the corner stage's trial from aca2c78 (runs/top-route-06.rst),
the top at global placement from e920904 (runs/top-place-02.rst), the top's
run 3 from 3e8d3a0 (runs/top-route-02.rst) and its whole sign-off run with
the configuration of 2e47bca, the top's ECO stage and its sign-off run from
b1564b4, and the testbench, coverage and mutant figures from `signoff run`
on a83878c.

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
| top timing with extracted parasitics | met | run 5 after the ECO stage: setup +9.8 ps, hold +3.9 ps (whole sign-off); run 3 after its ECO stage: +59.0, -13.3 ps | top sign-off, runs/top-route-06.rst, runs/top-route-03.rst |
| flat timing across the hierarchy, both modes, both corners | met | run 5 after the ECO stage: setup +16.6 ps, hold +3.9 ps (func fast); run 3: hold -21.1 ps | `tests/flat/run.sh`, runs/top-route-06.rst |
| bank starting utilization | 53% | 53.8% at floorplan (after the scan swap), 55.8% routed (run 7) | `tests/layout/figures.py bank` |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um, west spine 11.99 um | flow/top/plan.py (run 3) |
| SLVT share | at most 28% of cells | 0.0% (bank, routed); 0.44% (top, run 5 routed) | `tests/layout/figures.py` |
| cells per bank | about 21,000 | 17,177 routed (run 7), without fill and taps | runs/bank-route-01.rst |
| bank static IR drop | 1.0% | 0.33% (run 7) | bank sign-off |
| top static IR drop | 2.0% | run 3 after the ECO stage: VDD 5.19%, VSS 40.2% (sign-off); new grid on the placed top: 1.88%, 1.87% (own estimate); run 5 after the ECO stage: VDD 1.81%, VSS 1.86% (partial sign-off) | top sign-off, `make top-ir`, DR-13 |
| bank DRC, LVS, routing | clean | clean | bank sign-off |
| top DRC, LVS, routing | clean | run 5 after the ECO stage: 15 routing violations, 2 LVS shorts, DRC 2 markers of one rule (M6.AUX.3, the M6 short); run 3 after its ECO stage: one short, DRC 1 rule | top sign-off, runs/top-route-06.rst |
| bank slew, capacitance, port buffers | met | run 7: met; run 5: 6 pins up to 0.350 ns at SS (limit 0.32), `scan_out` unbuffered | bank sign-off |
| port budgets in all eight contexts | met | run 5 after the ECO stage: 33 misses, worst -117.8 ps (h3); run 3: 39 misses, worst -112.2 ps (v1) | `tests/budgets/run.sh`, runs/top-route-06.rst |
| bus plan against the routed database | matches | run 5 after the ECO stage: 0 mismatches, worst segment slack +406.4 ps | doc/bus_plan.rst |
| scan shift through every chain | passes | bank: 1 chain of 1,245 flops (run 7); routed top, run 5 after the ECO stage: 9 of 9 chains pass | `tests/scan/run.sh` |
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
(with the DRC and LVS items they make), its slew pin, and port budgets in
all eight contexts.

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
