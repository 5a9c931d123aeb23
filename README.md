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

The picture shows the routed top (run 7 after its touch-up stage): the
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
| bank setup and hold, extracted, both corners, both modes | met | +0.2 ps, +5.3 ps | bank run 9, sign-off |
| top setup and hold, extracted, both corners, both modes | met | +19.9 ps, +2.3 ps | top run 7 after its touch-up stage, partial sign-off |
| flat timing across both levels, both modes, both corners | met, no untimed endpoint | setup -8.1 ps (12 endpoints, reset trunk to `u_bank_h3`), hold +7.3 ps, 0 untimed | top run 7 after its touch-up stage, `tests/flat/run.sh` |
| port budgets in all eight contexts | met | 1 miss, `u_bank_h3` `rst_n` setup -27.8 ps | top run 7 after its touch-up stage, `tests/budgets/run.sh` |
| bus plan against the routed database | matches | 0 mismatches, worst segment slack +369.8 ps | top run 7 after its touch-up stage, doc/bus_plan.rst |
| bank die area (goal) | at most 12,000 um2 | 11,904 um2 | bank run 9, sign-off |
| top die area (goal) | at most 356,000 um2 | 341,847 um2 | top run 5, sign-off (the outline has not changed since) |
| bank starting utilization | 53% | 53.8% at floorplan, 56.0% routed | `tests/layout/figures.py bank`, bank run 10 |
| cells per bank | about 21,000 (estimate) | 17,453 routed | `tests/layout/figures.py bank`, bank run 10 |
| bank outline | about 2:1 | 153.1 x 77.8 um (1.97) | runs/bank-place-01.rst |
| channels between banks | at most 12 um | 8.64 um, west spine 11.99 um | flow/top/plan.py |
| SLVT share | at most 28% of cells | 0.0% (bank), 0.47% (top) | bank run 10, top run 7, `tests/layout/figures.py` |
| static IR drop | bank 1.0%, top 2.0% of the 3% | bank 0.37%; top 1.87% on the worst rail | bank run 9, sign-off; top run 7 after its touch-up stage, partial sign-off |
| DRC, LVS, routing | clean | bank clean; top 1 routing violation (M6 spacing at `u_bank_v0`'s edge), no LVS short, drc not run (run 5: 2 markers of M6.AUX.3) | bank run 9; top run 7 after its touch-up stage, partial sign-off |
| slew and capacitance | met | bank met; top met | bank run 9; top run 7 after its touch-up stage, partial sign-off |
| scan shift through every chain | passes | bank 1 chain of 1,245 flops; top 9 of 9 chains | `tests/scan/run.sh`, bank run 10, top run 7 |
| no control output unknown after reset | 0 unknown | 0 on RTL, 0 on the routed top | `tests/fourstate/run.sh`, top run 5 |
| mutants caught | 85% of 30, 70% of 20 in control | top 93%, 85%; bank 97%, 95% | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.6% (top) | `signoff run --only coverage` |

## Status

The design is **not signed off**.

Closed: the specification, review table, reference and Murphi models, the
frozen RTL (6c79c3c), the self-checking testbench, the latency and
four-state checks, the constraints of both modes for both levels, and the
bank. `make signoff` builds the bank from an empty folder in 70 to 90
minutes and repeats its result exactly at the pinned thread counts (bank
runs 9 and 10). Its whole and release `signoff run` read **SIGNOFF PASS**
with 31 checks, and its abstract and Liberty views are committed in
`views/gsu_bank`, where sign-off checks them against the rebuilt ones.

Open: the top. Run 7 (sign-off run 2) was built from an empty folder on
the committed bank views, with its ECO and touch-up stages; the touch-up
stage now cuts the rail stacks' vias to two cuts, which removed the
elbow's M3 shorts. Its partial sign-off run meets timing in both modes at
every corner, IR drop, slew and the grid, and has no LVS short, but
leaves one M6 spacing at `u_bank_v0`'s east edge. Two hold buffers of its
ECO stage on the reset's trunk cost flat timing 8.1 ps and `u_bank_h3`'s
`rst_n` budget 27.8 ps. Drc, the benches on its netlist and the rest of
the whole run were not run on it. Each open item stands in
`signoff/pending` with its figure.

Figures come from: bank runs 9 and 10 at 0691278 and bffbee2
(runs/signoff-01.rst, runs/signoff-02.rst, runs/signoff.csv); top run 7
at 58aaf7c with its touch-up stage of 49d682a (runs/signoff-02.rst); the
top rows that name run 5 come from d632d3d with its stages of fa10a01
and 8ea85a1 (runs/top-route-05.rst to top-route-08.rst). The history of
the runs is in runs/index.rst.

## Exit criteria

| criterion | figure | run | commit |
| --- | --- | --- | --- |
| flat timing with extracted parasitics closes across both levels in every mode at both corners | not met: setup -8.1 ps on 12 endpoints in func at the slow corner (two ECO hold buffers on the reset trunk); hold and shift met, no untimed endpoint. Run 5 met it (+15.7 ps, +4.8 ps) | top run 7 after its touch-up stage; top run 5 | 49d682a; ebec560 |
| each bank meets its budgets in all eight contexts | not met: 1 miss, `u_bank_h3` `rst_n` setup -27.8 ps (the same reset trunk); every output and input hold budget met | top run 7 after its touch-up stage | 49d682a |
| simulation shows the fixed latencies, equal for all banks, and the sustained throughput | met on RTL: 7 cycles to every bank, 6 from the SRAM read to the drain port, 8.0 accumulates per cycle; the testbench also passes on the bank's and top's gate-level netlists in sign-off | `tests/latency` and `test=workload` in CI; bank run 9 and top run 5 after its ECO stage in sign-off | bffbee2; 0691278, fa10a01 |
| the bus plan matches the routed database | met: 0 mismatches, worst segment +369.8 ps | top run 7 after its touch-up stage | 49d682a |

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
KLayout with its Python module, Python 3, rumur for the Murphi models, and
SymbiYosys with Yices for the mutant proofs.

## Use

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: unit tests, generated cases, latency test, the budget check's self-test, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on the bank, the bank flow through global placement with its floorplan and placed-design checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from the sources to GDS (the top's flow up to its detailed route beside the bank's), `signoff run` on the bank beside the top's flow and on the top beside the project's own checks (`tests/signoff.sh`); 6 to 8 hours, outside CI. `SIGNOFF_REUSE=1` keeps the stages that `build/` holds whose inputs' contents are unchanged; `SIGNOFF_RELEASE=1` runs `signoff run --release`, under which an open item fails |
| `make views` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF and SDC |
| `make bank-views-update` | copies the bank's abstract and Liberty views, built from the routed bank, into `views/gsu_bank`, which the top reads |
| `make pictures` | the layout pictures of both routed levels in `runs/` |
| `make bank-final`, `make top-final` | one level to GDS with its ECO and touch-up stages (`bank-cts`, `bank-route`, `bank-eco`, `top-cts`, `top-route`, `top-eco` stop earlier) |
| `make model` | both Murphi models and the counterexample variants (outside CI, about 4 minutes) |
| `make mutant-proofs` | the proofs and lockstep runs for the bank's two surviving mutants in `tests/mutants` (outside CI, about 4.5 minutes) |
| `make bank-place` | bank synthesis, floorplan and global placement (`BANK_ENTRIES=2048` or `8192` for the other sizes) |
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
| `doc/` | plan, interface, design review, test plan, models |
| `runs/` | run table, run records, layout pictures |
