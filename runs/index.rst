Runs
====

Every run that decided something, newest last. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) as the flow reports it at the stage reached, with
ideal clocks and placement parasitics before routing. Area is the
synthesized cell and macro area. Overflow and DRC counts are given once a run
reaches global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 8 10 8 20

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `bank-place-01 <bank-place-01.rst>`_, array multipliers
     - global placement
     - -61.4
     - -322
     - not run
     - not run
     - not run
     - 6,049
   * - `bank-place-02 <bank-place-01.rst>`_, Booth multipliers
     - global placement
     - +10.9
     - 0
     - not run
     - not run
     - not run
     - 6,217
   * - `bank-entries <bank-entries.rst>`_, 2,048 entries
     - global placement
     - +33.4
     - 0
     - not run
     - not run
     - not run
     - 3,945
   * - `bank-entries <bank-entries.rst>`_, 8,192 entries
     - global placement
     - -24.4
     - -110
     - not run
     - not run
     - not run
     - 10,766
   * - `top-place-01 <top-place-01.rst>`_
     - global placement
     - +123.8 (func), -266.5 (``scan_en`` free)
     - -815
     - +4.1
     - not run
     - not run
     - 3,052 (cells)
   * - `top-place-02 <top-place-02.rst>`_, flow budget for ``scan_en``
     - global placement
     - +117.7
     - 0
     - +5.1
     - not run
     - not run
     - 3,056 (cells)
   * - `bank-route-01 <bank-route-01.rst>`_, run 2, 12% off every layer
     - global routing (failed)
     - not read
     - not read
     - not read
     - 11,171 (M6 10,891)
     - not run
     - 6,672 (cells and macros)
   * - `bank-route-01 <bank-route-01.rst>`_, run 3, 8% at global routing
     - final report (failed, VSS rail)
     - -22.2
     - not read
     - +4.8
     - 0
     - 0
     - not read
   * - `bank-route-01 <bank-route-01.rst>`_, run 4, bottom row removed, 30 ps setup margin
     - GDS
     - +8.6
     - 0
     - +5.1
     - 0
     - 0
     - 6,607 (cells and macros)
   * - `top-route-01 <top-route-01.rst>`_, trial on the bank's tree views
     - detailed placement (failed, DPL-0036)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-route-01 <top-route-01.rst>`_, FIFO gates off the tree
     - clock tree (stopped)
     - -1,864
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-route-01 <top-route-01.rst>`_, chains by position only
     - clock tree (failed, RSZ-0060)
     - -19.7
     - not read
     - -184
     - not run
     - not run
     - not read
   * - `top-route-01 <top-route-01.rst>`_, chains by clock net
     - global routing (stopped, overflow)
     - +4.4 (tree)
     - not read
     - +10.0 (tree)
     - 60,866 after two iterations (scratch run)
     - not run
     - not read
   * - `top-route-01 <top-route-01.rst>`_, edge strip, no bottom row
     - detailed placement (failed, DPL-0033)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-route-01 <top-route-01.rst>`_, edge strip, bottom row kept
     - global routing (stopped, overflow)
     - +4.4 (tree)
     - not read
     - +10.0 (tree)
     - 27,051 after two iterations (scratch run)
     - not run
     - not read
   * - `bank-route-01 <bank-route-01.rst>`_, run 5, feedthrough buffers, ICGx4
     - GDS, sign-off
     - -0.3 (sign-off)
     - -0.3
     - +6.7 (sign-off)
     - 0
     - 0
     - 2,136 (cells)
   * - `top-route-02 <top-route-02.rst>`_, run 2, M7 open, mean insertion delay, fence members
     - global routing (failed, GRT-0116)
     - +5.5 (tree)
     - not read
     - +10.0 (tree)
     - 216
     - not run
     - not read
   * - `top-route-02 <top-route-02.rst>`_, run 3, 11.99 um west spine
     - detailed routing (stopped at 57 violations)
     - +28.0 (tree)
     - not read
     - +10.0 (tree)
     - 0
     - 57
     - not read
   * - `top-route-02 <top-route-02.rst>`_, run 3, detailed routing capped at eight iterations
     - GDS
     - +43.2 (flow, extracted)
     - 0
     - not read
     - 0
     - 23
     - not read
   * - `top-route-03 <top-route-03.rst>`_, run 3, whole sign-off run
     - sign-off
     - +63.0 (sign-off)
     - 0
     - -36.3 (sign-off, FF)
     - 0
     - 23
     - not read
   * - `bank-route-01 <bank-route-01.rst>`_, run 6, ECO stage extracted before writing (not adopted)
     - GDS, sign-off
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 in the router, 7,585 min-area at sign-off
     - not read
   * - `top-route-03 <top-route-03.rst>`_, run 3 with the ECO stage
     - GDS, sign-off
     - +59.0 (sign-off)
     - 0
     - -13.3 (sign-off, SS)
     - 0
     - 2
     - not read
   * - `bank-route-01 <bank-route-01.rst>`_, run 7, ECO stage in the bank's folder (adopted)
     - GDS, sign-off (PASS)
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 2,142 (cells)
   * - `top-grid-01 <top-grid-01.rst>`_, grid trials on a placed top
     - detailed placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-route-04 <top-route-04.rst>`_, run 4a, new grid, rail stacks on every M7 strap
     - global routing (failed, GRT-0232)
     - +33.5 (tree)
     - not read
     - +10.0 (tree)
     - 16
     - not run
     - not read
   * - `top-route-04 <top-route-04.rst>`_, run 4b, rail stacks thinned in the elbow
     - global routing (failed, GRT-0232 after timing repair)
     - +33.5 (tree)
     - not read
     - +10.0 (tree)
     - 1
     - not run
     - not read
   * - `top-route-05 <top-route-05.rst>`_, run 5, global routing at 10%
     - global routing (detailed routing started)
     - -27.9 (global route, ``u_bank_h3/rst_n``)
     - -27.9
     - +10.0 (global route)
     - 0
     - not read
     - not read
   * - `top-route-05 <top-route-05.rst>`_, run 5, flow route, sign-off before the ECO stage
     - GDS, sign-off
     - +28.1 (sign-off)
     - 0
     - -28.5 (sign-off, SS)
     - 0
     - 119 in the router
     - not read
   * - `top-route-05 <top-route-05.rst>`_, run 5 with the ECO stage, partial sign-off
     - GDS, sign-off (partial)
     - +9.8 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 15 in the router and at sign-off
     - not read
   * - `top-route-06 <top-route-06.rst>`_, run 5 with the ECO stage, whole sign-off and own checks
     - GDS, sign-off (whole)
     - +9.8 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 15 routing, 2 DRC markers (M6.AUX.3), 2 LVS shorts
     - not read
   * - `top-route-06 <top-route-06.rst>`_, run 5 with the corner stage after the ECO stage (not taken), partial sign-off
     - GDS, sign-off (partial)
     - +3.1 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 4 in the router and at sign-off; VDD drop 2.38%
     - not read
   * - `top-route-07 <top-route-07.rst>`_, run 5 with the touch-up stage after the ECO stage, routing report nets only (stopped in its sixth iteration, not taken)
     - detailed route (trial)
     - not read
     - not read
     - not read
     - not read
     - 46 in the router after five iterations
     - not read
   * - `top-route-07 <top-route-07.rst>`_, run 5 with the touch-up stage, 79 hold buffers moved off the corner's rail stacks (not taken)
     - detailed route (trial)
     - +36.1 (flow's extraction)
     - 0
     - -2.4 (flow's extraction)
     - not read
     - 31 in the router
     - not read
   * - `top-route-07 <top-route-07.rst>`_, run 5 with the touch-up stage (slew buffer only) after the ECO stage, partial sign-off (taken into ``make top-final``)
     - GDS, sign-off (partial)
     - +9.6 (sign-off)
     - 0
     - +4.8 (sign-off)
     - not read
     - 16 in the router; 15 routing and 2 LVS shorts at sign-off; no slew pin
     - not read
   * - `bank-route-02 <bank-route-02.rst>`_, run 8, budgets of 10de9ae, from an empty folder
     - GDS, sign-off (stopped after slack)
     - +10.2 (flow's extraction)
     - 0
     - -0.8 (sign-off, ``ft_sc_out[254]``)
     - 0
     - 0
     - 13,817 (cells)
   * - `bank-route-02 <bank-route-02.rst>`_, run 8b, hold repair in the ECO stage
     - GDS
     - +0.25 (flow's extraction)
     - 0
     - -0.74 (flow's extraction, ``ft_sc_out[61]``)
     - 0
     - 0
     - not read
   * - `bank-route-02 <bank-route-02.rst>`_, run 8c, touch-up stage (one hold buffer)
     - GDS, sign-off (PASS)
     - +0.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 2,166
   * - `top-route-08 <top-route-08.rst>`_, run 5's placement with the new fences and the clock plan (trial 4), bank run 7
     - global route (trial)
     - +5.3 (after the tree's repair)
     - 0
     - 3,302 hold buffers after the repair at global routing (run 5: 2,831)
     - 0
     - not run
     - not read
   * - `top-route-08 <top-route-08.rst>`_, as trial 4 without the bank pads (trial 5)
     - global route (trial)
     - not read
     - not read
     - 2,961 hold buffers after the repair at global routing (run 5: 2,831)
     - 0
     - not run
     - not read
   * - `top-route-08 <top-route-08.rst>`_, run 6, on bank run 8 with the clock plan, fences and keep-outs
     - global route (detailed route not finished)
     - +16.5 (after the tree's repair)
     - 0
     - +10.0 after the tree; 3,199 hold buffers after the repair at global routing
     - 0
     - not run
     - not read
   * - `top-route-09 <top-route-09.rst>`_, run 6 routed in detail, its ECO stage
     - ECO's detailed route, stopped at its eighth iteration by a shut-down
     - -62.5 (routed, before the ECO)
     - not read
     - -20.0 flat before the ECO; 0 output-hold budget misses (run 5: 6)
     - 0
     - 8 after the flow's route (run 5: 119); ECO route at 51
     - not read
   * - `signoff-01 <signoff-01.rst>`_, ``make signoff`` at 0691278, bank run 9
     - bank: GDS and whole sign-off; top: global route, then a shut-down
     - +0.2 (bank, sign-off)
     - 0
     - +5.3 (bank, sign-off)
     - 0 (bank)
     - 0 (bank)
     - 2,166 (bank)
   * - `signoff-02 <signoff-02.rst>`_, ``make signoff`` steps at bffbee2, bank run 10
     - bank: GDS, whole and release sign-off
     - +0.2 (bank, sign-off)
     - 0
     - +5.3 (bank, sign-off)
     - 0 (bank)
     - 0 (bank)
     - 2,166 (bank)
   * - `signoff-02 <signoff-02.rst>`_, top run 7 on the committed bank views, ECO stage and touch-up stage (second try)
     - GDS; partial sign-off (slack, electrical, grid, ir, routing, lvs)
     - +19.9 (sign-off); -44.1 (flow's extraction)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 8 after the route, 20 after the ECO, 1 after the touch-up stage
     - not read
   * - `signoff-03 <signoff-03.rst>`_, ``make signoff`` at cb4e1e8, bank run 11
     - bank: GDS, whole release sign-off (PASS)
     - +0.2 (bank, sign-off)
     - 0
     - +5.3 (bank, sign-off)
     - 0 (bank)
     - 0 (bank)
     - 2,166 (bank)
   * - `signoff-03 <signoff-03.rst>`_, top run 8, the same build as run 7 with the touch-up stage's clearance and the reset trunk's buffers taken off
     - GDS, whole release sign-off (PASS); flat timing misses
     - +20.7 (sign-off); -43.0 (flow's extraction); -3.8 (flat)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 8 after the route, 20 after the ECO, 0 after the touch-up stage
     - 4,457 (cells, sign-off)
   * - `signoff-03 <signoff-03.rst>`_, top run 8b, run 8's ECO database with the FIFO's select net split (79ac129)
     - GDS, whole release sign-off (PASS); flat timing met
     - +35.1 (sign-off); -28.6 (flow's extraction); +10.7 (flat)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0 after the touch-up stage
     - 4,457 (cells, sign-off)
   * - `signoff-04 <signoff-04.rst>`_, ``make signoff`` at c405ae5, bank run 12 (release 1.0)
     - bank: GDS, whole release sign-off (PASS)
     - +0.2 (bank, sign-off)
     - 0
     - +5.3 (bank, sign-off)
     - 0 (bank)
     - 0 (bank)
     - 2,166 (bank)
   * - `signoff-04 <signoff-04.rst>`_, top run 9, the same make run (release 1.0)
     - GDS, whole release sign-off (PASS); every own check passes
     - +35.1 (sign-off); -28.6 (flow's extraction); +10.7 (flat)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 8 after the route, 20 after the ECO, 0 after the touch-up stage
     - 4,457 (cells, sign-off)
   * - `signoff-05 <signoff-05.rst>`_, ``make signoff`` at e4f54aa, bank run 13 (release 1.1)
     - bank: GDS, whole release sign-off (PASS)
     - +0.2 (bank, sign-off)
     - 0
     - +5.3 (bank, sign-off)
     - 0 (bank)
     - 0 (bank)
     - 2,166 (bank)
   * - `signoff-05 <signoff-05.rst>`_, top run 10, the same make run (release 1.1)
     - GDS, whole release sign-off (PASS); every own check passes, four-state at gate level included
     - +35.1 (sign-off); -28.6 (flow's extraction); +10.7 (flat)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 8 after the route, 20 after the ECO, 0 after the touch-up stage
     - 4,457 (cells, sign-off)
