Top on the new grid, global routing at 10% (run 5)
==================================================

Run 5 starts from run 4b's clock-tree database (runs/top-route-04.rst:
new grid, rail stacks thinned in the elbow, the signed-off bank as views),
which the flow rebuilt exactly from the committed files. Only global
routing and what follows changed.

Where run 4b's overflow was
---------------------------

Run 4b's record read its one overflow as a pin-access problem at
``u_bank_v0``'s edge stubs. A probe of the clock-tree database showed
otherwise: ``net4754``, the net in the gcell (154.47, 88.35) um, has no pin
on a bank. It runs from ``place4755/Y`` at (158.26, 112.35) um, in the
spine beside ``u_bank_v0``, to ``u_collect/q[253]`` at (99.43, 36.83) um in
the elbow, so it must turn from the spine into the elbow at
``u_bank_v0``'s south-east corner (155.14, 86.40) um. The router's
intermediate reports show the congestion there::

    congestion-25.rpt (7 entries, all at x = 152 to 157 um, y = 86 to 95 um)
    Horizontal congestion  net5149            capacity:0  usage:1   (153.33, 94.05) um
    Horizontal congestion  drain_v0[13]       capacity:0  usage:1   (154.47, 89.49) um
    Horizontal congestion  launch_v0[41]      capacity:0  usage:1   (154.47, 87.78) um
    Vertical congestion    24 nets            capacity:23 usage:24  (156.18, 86.07) um

The gcell column just outside the bank, at the spine's foot, is full: the
west arm's launch, middle and drain buses turn up the spine there, next to
``u_delay_v0`` and the clock trunk, and the router pushed the last nets
into the bank's edge gcells, where the obstruction leaves no capacity. The
incremental passes then failed once the repairs added buffers and nets in
the same corner. The grid-origin trial of run 4b could not help, since
the stubs were not the cause.

Two trials from the clock-tree database
---------------------------------------

Both ran the stock global-route stage (routing, design repair, timing
repair, the incremental routes) on six threads each, side by side, in
copies of the build folder. ``TOP_GRT_ADJUST`` (config.mk) now sets the
capacity that the router holds back on M2 to M7.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4b: 15%, 30 iterations
     - trial 1: 10%, 30 iterations
     - trial 2: 15%, 60 iterations
   * - overflow after global routing
     - 1 (after 30 iterations)
     - 0 (after 22 iterations)
     - 0
   * - global-routing time
     - 9 min 17 s (8 threads)
     - 4 min 12 s
     - 8 min 0 s
   * - wirelength
     - 331,385 um
     - 320,427 um
     - 332,994 um
   * - M2 to M7 usage
     - 9.15%
     - 8.38%
     - 9.15%
   * - design repair (slew)
     - 46 nets, 139 buffers
     - 16 nets, 37 buffers
     - 52 nets, 159 buffers
   * - incremental route after the timing repair
     - GRT-0232
     - passed, no overflow
     - not reached (stopped in the timing repair to free the cores for
       detailed routing)

Trial 1 was adopted: ``TOP_GRT_ADJUST = 0.10``. With the router holding
back less, the nets through the corner no longer detour, which is also why
the design repair found a third of the slew misses. The layers stay 8.4%
used on average, so detailed routing keeps most of its room; the corner
is the place to watch in its reports.

Trial 1's global-route stage in detail (``5_global_route.rpt``)::

    repair_design: Found 16 slew violations. Inserted 37 buffers in 16 nets.
    repair_timing setup: final ... -27.869 ... 1 | u_bank_h3/rst_n
    repair_timing hold:  Found 2736 endpoints with hold violations.
                         Inserted 510 hold buffers. (WNS 10.002 ps)
    grt_post.tcl: overflow 0 where there is capacity and 0 in gcells with none
    worst slack max -27.87

The one setup miss is the reset from ``u_reset_sync/stage2`` to
``u_bank_h3/rst_n``, the farthest bank: the net crosses the south arm from
the elbow through a chain of buffers, and one segment has 588 ps of slew
at ``place4488/A`` (196 ps of wire delay), above the 320 ps limit, left by
the timing repair's rebuffering. The ECO stage's design repair runs on
extracted parasitics and fixes such slews; it now also repairs setup
(``repair_timing -setup -setup_margin 5``) ahead of hold, since it had
repaired hold only.

The trial's database, guides and reports were copied into the build
folder as run 5's global-route stage, and detailed routing started from
them on 14 threads.

Detailed routing
----------------

The flow's detailed route (eight iterations, 14 threads) took 1 h 45 min
and ended with 119 violations::

    Number of violations = 12020, 2470, 2243, 439, 257, 179, 156, 137, 119

Its report after the fifth iteration (159 violations) places nearly all of
them in one spot, x = 140 to 160 um and y = 70 to 90 um, the elbow's corner
under ``u_bank_v0``: M3 shorts and spacing against VDD at x = 151.2 um,
where a VDD strap's rail via stack stands, and M2 and M4 shorts between the
launch and delay registers' nets. The cells there stand close: a probe of
the global-route database summed the standard-cell area in 10 um squares
around the corner::

    cell area (um2) per 10 x 10 um square, x = 100 to 170 um
    y = 80:   0.3   0.0   3.0  45.5  52.2  61.5  18.7
    y = 70:   0.8   0.6   1.3  56.8  76.0  63.8  33.1
    y = 60:   0.0   0.4   0.8  60.0  55.7  50.1  30.7

The square at (140, 70) um is 76% covered, while the elbow west of
x = 130 um is nearly empty. The fences of both arms' launch registers and
of the input stage meet in this corner (``fences.tcl``, each sized for 45%
fill), and the hold buffers that the repairs add for them join no fence and
land beside them. Global routing at 10% no longer overflows there, but the
tracks it counts are not all usable between the rail stack and the pins.

Sign-off of the flow's route, before the ECO stage
--------------------------------------------------

While the ECO stage ran, the flow's own route was finished (fill, final
report, GDS) in a copy of the build folder and judged by a whole
``signoff run`` on four cores (2 h 10 min, SIGNOFF FAIL, 21 checks passed), ``-D topflow=build/scratch/preeco`` (not
recorded in runs/signoff.csv; the ECO stage's database is the one for
the record). What it read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir
     - VDD 1.81% (12.7 mV, worst at ``u_bank_v3``; limit 2%; estimate on
       the placed top 1.88%). VSS not judged: the net is not in one piece
   * - grid
     - VSS: 471 pins and shapes cut off, the elbow's bottom row, which the
       ECO stage empties
   * - slack
     - hold -28.5 ps SS, -27.0 ps FF (26 endpoints), worst
       ``scan_in[4]`` to ``u_launch_v2/q[64]`` SI; setup met
   * - electrical
     - slew: 5 pins over 0.32 ns at SS, worst 0.371 ns
       (``u_station_v2/q[70]`` D, ``place4488/A`` on the reset to
       ``u_bank_h3``); ``scan_out`` ports unbuffered (the ECO stage's
       buffers)
   * - routing, lvs
     - the detailed route's violations in the elbow's corner: 12 shorts
       in lvs (VDD and VSS to signal nets, signal to signal) and an open
       on VSS (the bottom row)
   * - slack (setup)
     - +28.1 ps SS (the record check compares it with run 3's recorded
       +59.0 ps, since this run was not recorded)
   * - drc
     - M4 and M6 spacing and bend markers at x = 148 to 152 um,
       y = 79 to 81 um, the corner's shorts (697 of 3,483 windows)
   * - levels
     - the bank passes, so the pending row for it was removed
   * - every other check
     - passed: placement, design, size, structure, equiv, crossings,
       parasitics, corners, macros, power, exceptions, clocks,
       constrained, sdc, coverage, bench, gatesim, rtl, mutants

The ECO stage's extraction read the same route at +50.6 ps setup and
-53.2 ps hold (318 endpoints), and it added 9 slew buffers and 453 hold
buffers; setup needed no repair.

The ECO stage on run 5
----------------------

The ECO stage (``make top-final``, ten threads beside the sign-off run
above) repaired on its extraction of the flow's route: 9 slew buffers on 10
nets, no setup repair needed (+50.6 ps), 453 hold buffers for 318
endpoints (from -53.2 ps). It emptied the elbow's bottom row (196 cells up,
10 rail shapes removed); no gradient pin stood on a strap on the new grid.
Its detailed route from the global routes took 16 iterations and the
stubborn-tile pass, about three hours::

    Number of violations = 12591, 2698, 2225, 520, 255, 191, 176, 167, 155,
                           150, 84, 35, 26, 26, 20, 20, then 15

Its extraction after routing read setup +36.5 ps and hold -2.3 ps
(``scan_in[4]`` to ``u_launch_v2/q[64]`` SI, fast corner), and the
antenna check found no violation. The finish stage wrote the GDS.

Sign-off of the ECO stage's database (partial)
----------------------------------------------

``signoff run signoff/gsu_top.toml --only slack,electrical,grid,ir,routing,lvs``
on 15 cores (SIGNOFF FAIL, a partial run: not recorded, and drc,
function and the other groups were not run on this database)::

    figures: setup_slack_ns=0.009754 hold_slack_ns=0.003925 wire_length_um=2.7876e+05

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +9.8 ps, hold +3.9 ps in every mode and corner: met. The
       pending row for hold failed as "nothing fails under the pending
       row" and was removed
   * - ir
     - VDD 1.81%, VSS 1.86% (limit 2%): met on both rails for the first
       time (DR-13). The pending row was removed
   * - grid
     - passed: VSS in one piece with the bottom row emptied
   * - electrical
     - slew: ``place4488/A`` 0.44 ns against 0.32, on the reset to
       ``u_bank_h3``, at every corner
   * - routing
     - 15 violations: 7 M3 shorts and 5 M3 spacings to VDD and VSS at
       x = 140 to 151.5 um, y = 78 to 82 um (the elbow's corner), an M6
       short of ``net7563`` with a VDD via at ``u_bank_v0``'s edge
       (155.10, 121.94) um, and an M2 spacing at that edge
   * - lvs
     - 2 shorts (VDD and VSS to signal nets in the corner)

Next: the corner. The launch and input fences of ``fences.tcl`` meet
there at 76% cover next to a VDD rail stack at x = 151.2 um, while the
elbow west of x = 130 um is empty: spread those fences westward (or size
them below 45% fill) and keep the rail stack out of the corner, judged at
global placement by the cover and at detailed routing by the corner's
violations. The reset to ``u_bank_h3`` needs its slew repaired (the ECO
stage's ``repair_design`` left it at 0.44 ns).

.. image:: gsu_top_final.png
