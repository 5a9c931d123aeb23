Sign-off run 4: bank run 12 and top run 9 (release 1.0)
=======================================================

The fourth ``make signoff`` from an empty build folder, at c405ae5, with
``SIGNOFF_RELEASE=1`` (both ``signoff run`` calls with ``--release``).
Unlike sign-off run 3 (runs/signoff-03.rst), no step was run again or by
hand: ``tests/signoff.sh`` ran once, from 02:24 to 06:38, and ended with
``16 passed, 0 missed``. Every figure below is from the script's step logs
(``build/signoff-all``) and the two sign-off reports of this run.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - ``make bank-final`` (bank run 12), beside ``make top-route``
     - 03:34, 70 min
     - GDS; detailed route 27 min on 8 threads, 0 violations
   * - ``make bank-views``
     - 03:35, 1 min
     - abstract and three Liberty views, byte for byte the files in
       ``views/gsu_bank`` (the sign-off run's rebuilt check, 4 of 4)
   * - ``signoff run signoff/gsu_bank.toml --release -j 3``, beside the top's
       detailed route
     - 04:03, 27 min
     - **SIGNOFF PASS**, 31 passed
   * - ``make top-route`` (top run 9)
     - 04:20, 1 h 56 min from the start
     - detailed route 1 h 15 min on 12 threads, 8 violations
   * - ``make top-final``: ECO stage, touch-up stage, GDS
     - 05:49: 58 min, 28 min, 2 min
     - 0 violations after the touch-up stage
   * - ``make top-views``
     - 05:50, 1 min
     - the top's GDS, netlist, SPEF, SDC, LEF and Liberty at three corners
   * - own checks, one after another
     - 05:59, 9 min
     - all pass (table below)
   * - ``signoff run signoff/gsu_top.toml --release -j 10``, beside the own
       checks
     - 06:38, 47 min (drc 29 min)
     - **SIGNOFF PASS**, 31 passed

The detailed routes took longer than in run 3 (bank 32 min there, top 55
min) with more jobs beside them: the bank's sign-off ran beside the top's
route here, and its flow beside the top's placement and tree.

Bank run 12
-----------

Every figure equals bank runs 9, 10 and 11, and the views it writes are the
committed ones. The release run read::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1532 s
    PASS  faults       4 of 4 items passed, 40 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=11904 ... cell_area_um2=2166.3 ... power_mw=35.022
      period_ns=1.176 setup_slack_ns=0.000248 hold_slack_ns=0.005332 ...
    SIGNOFF PASS gsu_bank: 31 passed; not applicable: frozen, antenna, levels

Top run 9
---------

Top run 9 repeats run 8 and its touch-up stage run 8b (runs/signoff-03.rst)
to the figure, now in one make run:

- detailed route violations by iteration 11,981, 2,141, 1,735, 160, 64,
  38, 35, 35, 8; -62.5 ps setup and -20.0 ps hold on the routed wires;
- ECO stage: setup repair to +9.9 ps, 1,826 hold buffers, its route ending
  36, 28, 12, 12, 12, 20;
- touch-up stage, every step as in run 8b::

      top_eco_touch: u_fifo/place4473 split, 29 of 58 loads to touch_split_0 at (20.60, 14.07), 33.0 um from it
      top_eco_touch: hold12432 taken off u_reset_sync/_0_, 1 loads moved to it
      top_eco_touch: u_reset_sync/hold12433 taken off net8371, 1 loads moved to it
      top_eco_touch: 4 hold buffers for the budgets
      top_eco_touch: 1 clearance obstructions for the route

  and its route 291, 101, 93, 2, 2, **0 violations**. Its own STA reads
  -28.6 ps setup (TNS -337.8 ps) and +7.5 ps hold, as in run 8b, since it
  uses the ECO stage's SPEF for the nets it does not edit; sign-off and flat
  timing meet those paths (below).

The ECO stage's before-check prints the flat and budget figures of the
routed database before its repairs (flat -27.5 ps setup, -16.3 ps hold;
8 budget misses, worst -51.1 ps at ``u_bank_h0``); these are the ECO
stage's inputs, not results.

The release run of the top read::

    PASS  routing      6 of 6 items passed, 455 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  drc          3 of 3 items passed, 1719 s
            note: the deck ran on 697 of the die's 3483 windows; --seed draws others
            note: 491985 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 568 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gsu_top: 31 passed; not applicable: frozen, antenna, rebuilt

with ``"release": true`` and nothing under ``not_run`` in its report.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top run 9
   * - setup, func SS / TT / FF
     - +35.1 / +155.9 / +213.6 ps
   * - setup, shift SS
     - +803.5 ps
   * - hold, SS / TT / FF (both modes)
     - +2.0 / +9.5 / +7.5 ps
   * - IR drop, worst rail
     - 1.87% (13.1 mV)
   * - power
     - 291.15 mW
   * - die area, cell area
     - 341,847 um2, 4,457.5 um2 of the top's own cells
   * - wire length
     - 279,566 um
   * - routing violations, LVS shorts, judged DRC markers
     - 0, 0, 0

Own checks on run 9
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/latency/run.sh``
     - pass: 7 cycles to every bank, 6 from the SRAM read to the drain port
   * - ``tests/fourstate/run.sh``
     - 0 unknown control outputs, pass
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
       (doc/bus_plan.rst, regenerated by this step)
   * - ``tests/layout/figures.py bank``, ``top``
     - bank 53.82% at the floorplan, 55.95% routed, SLVT 0.00%; top SLVT
       0.47%, channels 8.64 um, west spine 11.99 um

After the run
-------------

- doc/budgets.rst was regenerated from this run's ``build/budgets/result.json``
  (``python3 tests/budgets/budgets_doc.py --run ...``); only the run's label
  changed, every margin is run 8b's.
- ``make pictures`` wrote ``runs/gsu_top_final.png`` and
  ``runs/gsu_bank_final.png`` from this run's GDS, byte for byte the
  committed ones.
- ``signoff run signoff/gsu_top.toml --only
  size,placement,routing,power,slack,constrained,exceptions --record``
  (its own ``--out``) wrote top run 9's figures into runs/signoff.csv in
  place of run 8's. The bank's row is bank run 11's, equal to run 12's.

``signoff/pending`` is empty. Both levels are signed off from one ``make
signoff`` run from a clean checkout, and every project script passes on
them: this run is release 1.0, at c405ae5.

The README's commands on a fresh clone
-------------------------------------

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed 16 of 16 on
ed72dbe, the commit that first recorded this run, in 14 min. On a second
fresh clone with an empty build folder and an empty ``HOME``, the README's
commands that take minutes ran in its order, one after another:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make cases``
     - pass, 1 s
   * - ``make model``
     - first try failed: ``model: rumur not found``, since this machine had
       no Rumur. With the distribution's package ``rumur`` (2025.02.02)
       installed, both models pass (265,721 and 303,311 states) and every
       counterexample variant fails as it should, 3 min
   * - ``make mutant-proofs``
     - pass, 2 min
   * - ``make bank-place``
     - pass, 3 min
   * - ``make top-place``
     - pass, 21 min
   * - ``make top-ir``
     - first try failed: ``3_place.odb does not exist``. The target read the
       legalized placement but did not build it, and ``make top-place``
       stops at global placement; ``make top-check`` had the same gap. Both
       now build it first (target ``top-legal`` in flow/top.mk, which no
       stage's digest reads). Second try with that change, on the same
       clone: pass, 7 min, VDD 1.89% and VSS 1.87% on the placed top, under
       its 2.0%

``make views``, ``make bank-views-update`` and ``make pictures`` ran in the
working checkout on this run's build folder (the checkout equal to the
commit): the hand-off views of both levels were written to
``build/handoff``, and the committed bank views and pictures came out byte
for byte the same. ``make check`` is what CI runs, and ``make signoff`` is
this run. ``make bank-final`` and ``make top-final`` are steps of it and
were not run again alone.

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
