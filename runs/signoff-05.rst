Sign-off run 5: bank run 13 and top run 10 (release 1.1)
========================================================

The fifth ``make signoff`` from an empty build folder, at e4f54aa, with
``SIGNOFF_RELEASE=1`` (both ``signoff run`` calls with ``--release``). It
is the first with the gate-level four-state step (``fourstate-gate``), the
hand-off SDC of each level, sign-off mode and corner written by ``make
bank-views`` and ``make top-views`` (flow/scripts/mode_sdc.tcl), and the
bank's new planted faults. ``tests/signoff.sh`` ran once, from 00:12 to
04:08, on a fresh clone with its build folder empty, and ended with ``17 passed, 0 missed``.
No step was run again or by hand. Every figure below is from the script's
step logs (``build/signoff-all``) and the two sign-off reports of this run.

An earlier start of the same run at e11f971 (whose design files equal
e4f54aa's) had passed the bank's flow, views and sign-off and the top's
route with the figures below, and was ended by a machine restart during
the top's ECO stage. Nothing of it is used here.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - ``make bank-final`` (bank run 13), beside ``make top-route``
     - 01:25, 73 min
     - GDS, 0 routing violations
   * - ``make bank-views``
     - 01:29, 4 min
     - abstract, three Liberty views and four SDCs; the abstract and views
       byte for byte the files in ``views/gsu_bank`` (the sign-off run's
       rebuilt check, 4 of 4); each SDC read alone gives the slacks of the
       session that wrote it (4 of 4)
   * - ``signoff run signoff/gsu_bank.toml --release -j 3``, beside the top's
       detailed route
     - 01:47, 18 min
     - **SIGNOFF PASS**, 31 passed
   * - ``make top-route`` (top run 10)
     - 01:53, 1 h 41 min from the start
     - 8 violations after detailed route
   * - ``make top-final``: ECO stage, touch-up stage, GDS
     - 03:23: 57 min, 30 min, 2 min
     - 0 violations after the touch-up stage
   * - ``make top-views``
     - 03:28, 5 min
     - the top's GDS, netlist, SPEF, LEF, Liberty at three corners and four
       SDCs; each SDC read alone gives the slacks of the session that wrote
       it (4 of 4)
   * - own checks, one after another
     - 03:43, 14 min
     - all pass (table below)
   * - ``signoff run signoff/gsu_top.toml --release -j 10``, beside the own
       checks
     - 04:08, 39 min (drc 31 min)
     - **SIGNOFF PASS**, 31 passed

Bank run 13
-----------

Every figure equals bank run 12, and the views it writes are the committed
ones. The release run read::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  faults       7 of 7 items passed, 33 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=11904 ... cell_area_um2=2166.3 ... power_mw=35.022
      period_ns=1.176 setup_slack_ns=0.000248 hold_slack_ns=0.005332 ...
    SIGNOFF PASS gsu_bank: 31 passed; not applicable: frozen, antenna, levels

The seven faults are the five planted on the placed bank, among them the
three new ones of ``tests/checks/check_placed.tcl`` and
``tests/checks/check_floorplan.tcl`` (``placed_scan_link_cut``,
``placed_scan_flop_bypassed``, ``cell_in_macro_halo``), and the two routed
ones; each check passed on the clean copy and failed on the planted one.

The bank's hand-off SDCs, as ``make bank-views`` printed them (worst slack,
sum of endpoint slacks in ps, and the count of timed endpoints, for setup
and then hold), the same when each file was read again alone::

    func  slow: max worst 0.2482 sum 3707025.7393 timed 5216 min worst 31.2730 sum 696925.0054 timed 5216
    func  fast: max worst 97.9367 sum 4510259.0392 timed 5216 min worst 5.3322 sum 250010.0648 timed 5216
    shift slow: max worst 5841.6223 sum 27703142.0493 timed 2913 min worst 31.2730 sum 281403.9495 timed 2913
    shift fast: max worst 5894.4538 sum 28089322.5737 timed 2913 min worst 5.3322 sum 115521.4516 timed 2913

Top run 10
----------

Top run 10 repeats top run 9 (runs/signoff-04.rst) to the figure:

- detailed route violations by iteration 11,981, 2,141, 1,735, 160, 64,
  38, 35, 35, 8;
- ECO stage: its before-check reads the routed database as in run 9 (flat
  -27.5 ps setup, -16.3 ps hold; 8 budget misses, worst -51.1 ps at
  ``u_bank_h0``; these are the stage's inputs, not results), then setup
  repair to +9.9 ps, 1,826 hold buffers, its route ending 36, 28, 12, 12,
  12, 20;
- touch-up stage, every step as in run 9::

      top_eco_touch: u_fifo/place4473 split, 29 of 58 loads to touch_split_0 at (20.60, 14.07), 33.0 um from it
      top_eco_touch: hold12432 taken off u_reset_sync/_0_, 1 loads moved to it
      top_eco_touch: u_reset_sync/hold12433 taken off net8371, 1 loads moved to it
      top_eco_touch: 4 hold buffers for the budgets
      top_eco_touch: 1 clearance obstructions for the route

  and its route 291, 101, 93, 2, 2, **0 violations**. Its own STA reads
  -28.6 ps setup and +7.5 ps hold, as in run 9, from the ECO stage's SPEF
  for the nets it does not edit.

The top's hand-off SDCs, as ``make top-views`` printed them, the same when
each file was read again alone::

    func  slow: max worst 35.0846 sum 15123759.0724 timed 14748 min worst 2.0048 sum 1651866.3971 timed 14746
    func  fast: max worst 213.5535 sum 17004390.2028 timed 14748 min worst 7.5333 sum 625130.3172 timed 14746
    shift slow: max worst 803.5348 sum 74335093.0064 timed 8067 min worst 11.6747 sum 874792.2213 timed 8065
    shift fast: max worst 903.0574 sum 75262743.3792 timed 8067 min worst 6.9022 sum 375772.1158 timed 8065

The worst slacks equal sign-off's below. None of the eight files sources a
script or reads an environment variable; ``scan_en`` is held at 0 in the
func files and at 1 in the shift files, and each budget counts from a
register's clock pin (``-reference_pin``).

The release run of the top read::

    PASS  bench        14 of 14 items passed, 198 s
    PASS  gatesim      20 of 20 items passed, 284 s
    PASS  routing      6 of 6 items passed, 496 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  drc          3 of 3 items passed, 1873 s
            note: the deck ran on 697 of the die's 3483 windows; --seed draws others
            note: 491985 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 464 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gsu_top: 31 passed; not applicable: frozen, antenna, rebuilt

with ``"release": true`` and nothing under ``not_run`` in its report. The
nine faults include ``tlast_port_floating``: with ``m_axis_tlast`` cut from
its driver in a copy of the top's ``6_final.v``, ``tests/fourstate/run.sh
--gate`` exited with 1 and printed ``m_axis_tlast: unknown at the end``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top run 10
   * - setup, func SS / TT / FF
     - +35.1 / +155.9 / +213.6 ps
   * - setup, shift SS
     - +803.5 ps
   * - hold, SS / TT / FF (both modes)
     - +2.0 / +9.5 / +7.5 ps
   * - IR drop, VDD and VSS
     - 1.82% (12.7 mV), 1.87% (13.1 mV)
   * - power
     - 291.15 mW
   * - die area, cell area
     - 341,847 um2, 4,457.5 um2 of the top's own cells
   * - wire length
     - 279,566 um
   * - routing violations, LVS shorts, judged DRC markers
     - 0, 0, 0

Every figure of both reports equals runs/signoff.csv, which holds bank run
11 and top run 9, so it was not written again.

Own checks on run 10
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/latency/run.sh``
     - pass: 7 cycles to every bank, 6 from the SRAM read to the drain port
   * - ``tests/fourstate/run.sh`` (RTL)
     - 0 unknown control outputs in 25,508 ``clk`` and 3,000 ``pclk``
       cycles after reset, pass
   * - ``tests/fourstate/run.sh --gate`` on the top's ``6_final.v`` with
       the bank's ``6_final.v``
     - 0 unknown control outputs, pass: ``s_axis_tready``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` known from ``clk`` cycle 3,
       ``pready`` and ``pslverr`` from ``pclk`` cycle 1, ``scan_out`` from
       ``clk`` cycle 1, and none unknown in the 2,549 ``clk`` and 300
       ``pclk`` cycles checked (80 to 3,078 ns, which spans the zeroing
       after reset), with every input idle, 148 s
   * - ``tests/scan/run.sh bank``, ``top``
     - 1 of 1 chain; 9 of 9 chains, pass
   * - ``tests/flat/run.sh``
     - met in both modes at both corners: func setup +10.7 ps (slow) and
       +181.2 ps (fast), hold +13.6 ps (slow) and +7.3 ps (fast), shift
       setup +803.5 ps (slow); 0 unconstrained and 0 unclocked endpoints
   * - ``tests/budgets/run.sh``
     - **0 misses** in both modes at both corners; worst margin h0 +10.3,
       h1 +39.6, h2 +43.8, h3 +63.0, v0 +22.0, v1 +12.6, v2 +13.3, v3
       +16.9 ps; 8 exclusions (``scan_out`` in func); 0 context mismatches
   * - ``tests/busplan/bus_plan.py``
     - 0 mismatches, worst segment slack +370.9 ps, longest segment 470.3 um
   * - ``tests/layout/figures.py bank``, ``top``
     - bank 53.82% at the floorplan, 55.95% routed, SLVT 0.00%; top SLVT
       0.47%, channels 8.64 um, west spine 11.99 um

After the run
-------------

- doc/budgets.rst was regenerated from this run's
  ``build/budgets/result.json`` (``python3 tests/budgets/budgets_doc.py
  --run ...``); only the run's label changed. doc/bus_plan.rst, as the
  bus-plan step wrote it, differs from the committed one in the commit
  named only.
- ``make pictures`` on this run's GDS wrote ``runs/gsu_top_final.png`` and
  ``runs/gsu_bank_final.png`` byte for byte the committed ones, and ``make
  bank-views-update`` left ``views/gsu_bank`` unchanged.
- The hand-off folders (``build/handoff/gsu_bank``, ``gsu_top``) hold the
  GDS, LEF, netlist, SPEF, Liberty at three corners and the eight SDCs; no
  SDC sources a script or reads an environment variable.

``signoff/pending`` is empty. Both levels are signed off from one ``make
signoff`` run from a clean checkout, and every project script passes on
them: this run is release 1.1, at e4f54aa.

CI
--

``.ci/run`` on a fresh clone with an empty ``HOME`` passed 16 of 16, among
them the bank's legalized placement with its scan-chain, halo and
utilization checks: on e4f54aa, beside the first part of this run at the
lowest priority, and on b3e83f6, the commit that first recorded this run,
alone in 13 min.

What stays weak
---------------

These were not closed by this run and stay listed:

- ``TOUCH_UNBUFFER`` and ``TOUCH_SPLIT`` in flow/top/config.mk name cells
  of this build's ECO stage. After an upstream change the names may be
  gone; the stage then stops (it does not skip them).
- Comments in flow/top/config.mk count in the top flow's digest, so a
  comment change there reruns the top flow under ``SIGNOFF_REUSE=1``.
- The touch-up stage's own STA reads -28.6 ps on the FIFO paths from its
  stale SPEF for unedited nets; sign-off (+35.1 ps) and flat timing (+10.7
  ps) meet them.
- The top's hold margin at the slow corner is thin (+2.0 ps in sign-off).
- The top's drc ran on the deck's 697 of 3,483 windows; the other windows
  were not checked.
- The gate-level four-state check watches 300 ``pclk`` cycles (2,549
  ``clk`` cycles) after reset, against 3,000 on RTL. It spans the zeroing
  after reset (2,070 ``clk`` cycles); like the RTL check, it holds every
  input idle, so no record, batch or APB access is made.
- ``make bank-views`` and ``make top-views`` compare each hand-off SDC with
  the session that wrote it by worst slack and by the sum and count of
  endpoint slacks. A difference that moves no endpoint's slack, or that
  moves slacks so that the sums stay equal, would not show.
- The hand-off SDCs carry no comments: ``write_sdc`` drops them, and the
  reason for each exception stands in ``constraints/gsu_top.sdc`` and
  ``constraints/gsu_bank.sdc`` only.
- The planted scan faults of the placed bank (``cut_scan_link.py``,
  ``bypass_scan_flop.py``) follow the chain through direct links from one
  flop's output to the next one's scan input; a chain with a buffer in a
  link would stop the planter, which then fails the fault rather than
  skipping it.
