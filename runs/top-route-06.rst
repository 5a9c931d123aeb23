Run 5 after the ECO stage: whole sign-off, own checks, corner stage
=====================================================================

The database is run 5 after its ECO stage (runs/top-route-05.rst), built
from d632d3d with the ECO stage of fa10a01 and unchanged since; the flow
was not run again for this record. A copy of its results folder was judged
(``-D topflow=``), so that the flow's own folder stayed free.

Whole sign-off run
------------------

``signoff run signoff/gsu_top.toml -D topflow=COPY --record -j 6``, 1 h
39 min (drc 5,907 s of it), SIGNOFF OPEN: 25 groups passed, 4 open, each
item under a row of ``signoff/pending``; the 16 figures went to
runs/signoff.csv::

    SIGNOFF OPEN gsu_top (not signed off): 25 passed; open: routing, drc, lvs, electrical
    figures: ... cell_area_um2=4321.4 wire_length_um=2.7876e+05 power_mw=290.57
             period_ns=1.176 setup_slack_ns=0.009754 hold_slack_ns=0.003925 ...

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, corners, clocks, sdc, exceptions, constrained
     - passed: setup +9.8 ps, hold +3.9 ps in both modes at every corner
   * - ir, grid
     - passed (VDD 1.81%, VSS 1.86% as in the partial run of top-route-05)
   * - bench, gatesim, coverage, mutants, rtl, equiv, power, levels
     - passed
   * - electrical
     - open: ``place4488/A`` 0.44 ns at SS (0.437 TT, 0.438 FF) against
       0.32, in both modes
   * - routing
     - open: the 15 violations of the ECO stage's route (7 M3 shorts and 5
       M3 spacings to VDD and VSS at x = 140 to 151.5 um, y = 78 to 82 um;
       the M6 short of ``net7563`` and an M2 spacing at ``u_bank_v0``'s
       east edge)
   * - lvs
     - open: 2 shorts, VDD and VSS to signal nets in the elbow's corner
   * - drc
     - open: 2 markers of ``M6.AUX.3`` (M6 may not bend) at (155.14,
       121.92) um, the M6 short of ``net7563``. The deck ran on 697 of
       the die's 3,483 windows (the command's sample); 543,186 markers in
       19 rules that stock blocks break too were not judged by it

This is the first whole sign-off run of the top after an ECO stage on the
new grid; the earlier one (top-route-05) judged the flow's route before it.

Own checks on the same database
-------------------------------

Each script ran once on ``build/topflow`` (run 5 after the ECO stage),
one after another, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - time
   * - ``tests/flat/run.sh``
     - met in every mode and corner: func slow setup +16.6 ps, hold
       +7.3 ps; func fast setup +192.5 ps, hold +3.9 ps; shift slow setup
       +782.1 ps, hold +28.0 ps; shift fast setup +889.8 ps, hold +7.1 ps;
       3,341 endpoints untimed in shift (FIFO clock gates held at SE = 1),
       as in run 3. The pending row ``flat-timing`` was removed
     - 347 s
   * - ``tests/budgets/run.sh``
     - 33 misses (39 on run 3): worst margins h0 -94.7, h1 +29.8, h2 -17.6,
       h3 -117.8, v0 +19.3, v1 -76.6, v2 -93.1, v3 -58.1 ps; the misses are
       the bank's ``-min 0`` hold budgets on ``dr_out`` and ``ft_dr_out``
       against the top's actual timing, ``rst_n`` setup into ``u_bank_h3``
       (-27.5 ps) and ports the top leaves untimed in one mode (``scan_in``
       and ``scan_out`` in func, ``dr_out[32]`` and ``ft_dr_out[65]`` of
       ``u_bank_h1``)
     - 441 s
   * - ``tests/busplan/bus_plan.py``
     - 0 mismatches against the routed database, worst segment slack
       +406.4 ps, longest segment 469.7 um; doc/bus_plan.rst written again
     - 68 s
   * - ``tests/scan/run.sh top``
     - 9 of 9 chains pass, 16,710 scan flops, 2,303 shift cycles
     - 573 s
   * - ``tests/fourstate/run.sh``
     - 0 unknown control outputs after reset
     - 77 s
   * - ``tests/layout/figures.py top``
     - SLVT share 0.44%, L utilization 78.96%, channels between banks
       8.64 um
     - 4 s
   * - ``tests/latency/run.sh``
     - passed (7 cycles to every bank's input register, 6 from SRAM read
       to the drain port)
     - 13 s

Second ECO stage: the elbow's corner and the slew pin
-----------------------------------------------------

Diagnosis, from the router's report of the ECO stage
(``5_eco_drc.rpt``) and the net of the slew pin:

- 12 of the 15 violations are M3 wires of signal nets against the VDD and
  VSS rail via stacks at x = 140.4 (VDD), 148.5 (VSS) and 151.2 um (VDD),
  y = 77.8 to 82.4 um. In the elbow these stacks are already on every
  second M7 strap only (``rail_stacks.tcl``), but the corner holds the
  densest cells of the top (76% cover in a 10 um square), and the stacks
  take the M2 to M6 tracks the router needs there.
- ``place4488/A`` (BUFx24) is driven by ``wire11000`` (BUFx16f) at
  (155.25, 39.69) um, 170 um away on the reset to ``u_bank_h3``. The
  buffer's name shows that the ECO stage's ``repair_design`` put it there,
  judging the new net on the placement estimate; the routed net is slower
  than that estimate (0.44 ns against 0.32).

Fix, as a scripted stage after the ECO stage (``flow/top/eco_corner.tcl``,
``make top-corner``; ``TOP_CORNER_BOX`` in flow/top/config.mk): slew is
repaired again on the extracted parasitics of the routed top with a 25%
margin, then setup and hold; the rail stacks' vias from M2 to M7 and the
patches between them whose centre lies in the box x = 139.0 to 152.5 um,
y = 76.5 to 84.0 um go (the rails there are fed along M1 and M2 from the
stacks beside it; sign-off's ir check is to judge the drop); new cells are
legalized with every other cell locked; and the top is routed again in
detail from its global routes with the options of ``eco.tcl``.

The first attempt stopped in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

``remove_fillers`` came after the parasitics estimate and left it invalid
(the same cause as the note on the bottom row in ``eco.tcl``); the
fillers now go first. The second attempt, on eight threads in a copy of
the build folder, read before its repairs setup +36.5 ps, hold -2.3 ps
and the one slew pin, then::

    [INFO RSZ-0034] Found 50 slew violations.      (25% margin)
    [INFO RSZ-0038] Inserted 34 buffers in 48 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 130 hold buffers.     (111 endpoints under the 10 ps margin)
    top_eco_corner: 294 via and patch shapes of the rail stacks removed in 139.0 76.5 152.5 84.0

Its detailed route, by iteration (the ECO stage's in brackets)::

    0: 12,270 (12,591)   1: 2,318 (2,698)   2: 1,800 (2,225)   3: 191 (520)
    4: 62 (255)          5: 34 (191)        6: 32 (176)        7: 31 (167)
    8: 31 (155)          9: stubborn tiles, running

It converges faster than the ECO stage's route, but not to fewer than its
15. The router's report after the fifth iteration (``5_corner_drc.rpt-5``,
34 violations) has none left in the box: the wires that left it now meet
the same VDD stack at x = 151.2 um just below it (y = 65 to 71 um) and
above it (85 um), VSS stacks at x = 29.9, 94.5, 137.9, 148.4, 159.1 to
159.5 and 170.1 um, and ``u_bank_v0``'s east edge (M6 shorts at y = 89.5
and 92.8 um, an M2 spacing at 86.7 um). So the rail stacks in the elbow,
not the corner alone, are what the router runs into where the cells are
dense. The later iterations::

    9: 7 (stubborn tiles)   10: 7   11: 5 (stubborn)   12: 5   13 to 15: 5
    16: 4 (stubborn)

The route took 2 h 37 min on eight threads, the antenna check found no
violation, and the stage's extraction read setup +28.8 ps and hold
+4.9 ps, but ``place4488/A`` at 0.460 ns: ``repair_design`` found 50
pins under its 25% margin on its own wire estimate and repaired them, but
not this one, whose routed wire is slower than that estimate. The four
violations left: an M3 spacing to VSS at (62.24, 14.60) um, an M3 short to
VSS at (159.45, 88.02) um, and an M6 short of ``net7191`` with a VDD via at
``u_bank_v0``'s east edge (155.07, 89.55) um.

Finish (4.5 min) and a partial sign-off run on a copy
(``--only slack,electrical,grid,ir,routing,lvs -j 15``, not recorded)::

    SIGNOFF FAIL gsu_top (not signed off): 2 passed; failed: ir, lvs; open: routing, electrical
    figures: wire_length_um=2.7906e+05 period_ns=1.176 setup_slack_ns=0.003053 hold_slack_ns=0.004895

.. list-table::
   :header-rows: 1

   * - check
     - ECO stage (above)
     - corner stage
   * - slack
     - +9.8 ps, +3.9 ps
     - +3.1 ps, +4.9 ps: met
   * - routing
     - 15 violations, 8 shorts
     - 4 violations, 2 shorts
   * - ir
     - VDD 1.81%, VSS 1.86%
     - VDD 2.38% at ``u_launch_v1/q[69]``, (142.75, 81.81) um, inside
       the box: failed (limit 2%, DR-13)
   * - electrical
     - ``place4488/A`` 0.44 ns
     - ``place4488/A`` 0.46 ns
   * - grid
     - passed
     - passed
   * - lvs
     - 2 shorts
     - not traced: "134754 cells differ between the GDS and the
       database". The GDS of this finish puts ``place5323`` (BUFx3, FS)
       at y = 59.13 um, its DEF place, where the GDS of the ECO stage's
       finish, from the same DEF place, puts it 0.27 um (one row) higher;
       the cause was not found in this session

Decision: the corner stage is not taken into ``make top-final``. Taking
the rail stacks out of the corner cleared its routing but broke the top's
IR limit inside the box, so the stacks are needed where the cells are
densest; the corner needs fewer cells (the fences spread westward, where
the elbow is empty, judged at global placement by the cover) rather than
fewer stacks. The slew pin needs a buffer placed on the routed net's own
extracted slew (a buffer at the middle of the wire from ``wire11000`` to
``place4488``), which ``repair_design`` does not do. The GDS difference of
this finish is to be explained before any stage after the ECO stage is
taken. ``make top-corner`` stays as the record's stage.
``make top-final`` still finishes from the ECO stage: the corner stage is
a separate target until a run of it has been judged.
