Top clock plan, fences and strap keep-outs
==========================================

Run 5 after its touch-up stage (runs/top-route-07.rst) is the starting
point. Its routed tree was read with ``build``-only survey scripts on the
final database and its SPEF, and with the clock wires estimated on M5, M6
and M7 on its ``4_cts.odb``. The trial runs below rebuilt run 5 from its
floorplan (placement with the new fences, then the tree and its repair) in a
copy of its work folder on 6 threads, against the bank views of bank run 7.

The clock of run 5
------------------

Mean clock arrival at the slow corner on the routed top, in ps (bank rows
are the pin's arrival plus the view's insertion delay of 137 ps):

.. list-table::
   :header-rows: 1

   * - registers
     - mean
     - range
   * - launch, delay, front, control
     - 621 to 654
     - 600 to 718
   * - collection register, drain delay
     - 606 to 610
     - 598 to 721
   * - FIFO rows
     - 623
     - 577 to 652
   * - stations and drain stations of ``u_bank_v2`` and ``u_bank_v3``
     - 713 to 735
     - 708 to 737
   * - ``u_bank_h0`` to ``u_bank_h3``
     - 549 to 582
     -
   * - ``u_bank_v0`` to ``u_bank_v3``
     - 618 to 636
     -

A hold path from ``u_launch_v2`` to ``u_station_v2`` at the fast corner
shows the cause::

     8   60.6   12.9   21.3  388.5 ^ clkbuf_4_14__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
               231.9   76.7  465.2 ^ clkbuf_leaf_15_clk_regs/A (BUFx24_ASAP7_75t_L)
    17   14.5   19.7   35.1  500.4 ^ clkbuf_leaf_15_clk_regs/Y (BUFx24_ASAP7_75t_L)

The tree builder hangs the west spine's stations from a level-4 buffer in
the elbow over 110 to 150 um of bare wire (232 ps of slew, 77 ps of wire),
so they run 80 to 100 ps after the launch registers that feed them. The
south arm's bank pins come from the macro tree, whose long wires are routed
on M6 and M7, and their registers run up to 80 ps ahead of the top's drain
registers, which broke the bank's output hold budget of 0 ps on every drain
output (up to -92.4 ps, ``u_bank_v2``). The tree's estimate on M5, which
the flow used for the repair, put the bank pins 39 to 110 ps later than
they were routed; on M7 it was within 0 to 39 ps, and the register groups
within 21 ps, except the stations' bare wire.

Run 5's hold buffers by region (``flow/top/hold_report.tcl``, the corner
is the elbow's north-east 37 by 16.4 um under the gradient pins):

.. list-table::
   :header-rows: 1

   * - database
     - hold buffers
     - corner
     - elbow
     - west arm
     - south arm
     - corner cover
   * - after the tree (``4_1_cts.odb``)
     - 2,394
     - 364
     - 1,570
     - 333
     - 127
     - 60.2%
   * - final (``6_final.odb``)
     - 3,242
     - 528
     - 1,918
     - 563
     - 233
     - 64.6%

The chains behind them are mostly inside the elbow: 256 from the collection
register to the FIFO rows' D pins, 387 on scan links between FIFO rows, 124
on scan links in the input stage, and 29 from ``u_launch_v2`` to
``u_station_v2``.

The plan
--------

``flow/top/clock_plan.tcl`` runs after the tree and before its repair,
with clock wires estimated on M7. It aims every ``clk`` register of the
top and of the banks at the mean of the top's registers (doc/plan.rst,
Clock trees). The arm roots of the tree (the first clock buffer outside
the elbow on the way up from a register) whose registers arrive more than
12 ps late get a buffered branch from an earlier point of the tree, the
roots that the branch leaves early get delay buffers, and each bank pin
gets delay buffers until its registers are within 12 ps.

Trials, each on the same placement (fences below), at the slow corner on
the M7 estimate:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - 1: one branch for every late root within 120 um, count of buffers
       fixed by the first tap
     - tap moved up to ``clkbuf_0_clk_regs`` with one buffer for 200 um of
       wire; not taken
   * - 2: count from each tap's distance
     - stations 606 to 614 ps, but the roots at the spine's foot (late by
       14 ps) went 65 ps early with the far ones (``u_delay_v0`` from
       544 ps)
   * - 3: as 2, with a cluster radius of 60 um
     - the same five roots within 60 um; the same result
   * - 4: as 3, with delay buffers before each root left early
     - taken

Trial 4's log::

    clock_plan.tcl: group 1 of 5 roots, tap clkbuf_regs_0_clk, 2 buffers: registers at 597.8 ps, target 606.8 ps
    clock_plan.tcl: root clkbuf_leaf_21_clk_regs 3 buffers, registers at 596.4 ps, target 606.9 ps
    clock_plan.tcl: root clkbuf_leaf_23_clk_regs 4 buffers, registers at 610.9 ps, target 607.1 ps
    clock_plan.tcl: u_bank_h0 3 buffers, registers at 610.3 ps, target 606.5 ps

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner, M7 estimate (ps)
     - before the plan
     - after (trial 4)
   * - stations of ``u_bank_v2``, ``u_bank_v3``
     - 646 to 675
     - 598 to 620
   * - launch registers
     - 617 to 632
     - 618 to 634
   * - delay registers
     - 615 to 675
     - 582 to 648
   * - FIFO rows
     - 576 to 630
     - 576 to 633
   * - banks ``u_bank_h0`` to ``u_bank_h3``
     - 573 to 596
     - 596 to 610
   * - banks ``u_bank_v0`` to ``u_bank_v3``
     - 620 to 624
     - 620 to 624

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - run 5
     - trial 4
   * - hold buffers
     - 2,394
     - 1,656
   * - in the corner
     - 364
     - 393
   * - corner cover
     - 60.2%
     - 54.2%
   * - setup slack reported by the repair
     - +33.5 ps
     - +5.3 ps

The corner keeps its hold buffers. Most are scan links in the input stage
(125 chains against 82 on run 5), which join flops on different leaves;
the launch to station chains (28 on run 5) fell out of the ten largest
groups. The tree's repair in trial 4 left less setup slack (+5.3 ps
against +33.5 ps); the next run reads it at global routing.

At global routing
-----------------

Trial 4 went on through global routing and its repair in the same copy
(3 threads, 47 min): no overflow on any layer (M2 9.9%, M3 14.7% used),
4 setup endpoints repaired, and 4,242 hold endpoints, for which the repair
inserted 1,156 hold buffers (run 5: 2,736 and 510). ``hold_report.tcl`` on
both ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - after global routing
     - run 5
     - trial 4
   * - hold buffers
     - 2,831
     - 3,302
   * - in the corner
     - 438
     - 536
   * - corner cover
     - 63.3%
     - 57.5%
   * - chains ``u_launch_v2`` to ``u_station_v2``
     - 29
     - fewer than 4
   * - chains from ``u_bank_v1`` to ``u_drain_delay_v1``
     - 10
     - fewer than 4
   * - chains on the FIFO's scan links, into its D pins, in the input stage
     - 334, 256 and 112
     - 283, 256 and 160 (and 72 from FIFO to FIFO D pins)

Trial 5 ran the same way with the bank pads switched off
(``TOP_CLOCK_PAD_BANKS=0``, 4 threads): no overflow, 4,164 hold endpoints
at global routing, and 2,961 hold buffers in the database, 494 of them in
the corner (cover 56.5%), with the same largest chain groups (285 on the
FIFO's scan links, 256 into its D pins, 162 in the input stage).

The crossings the plan aims at lost their hold buffers, but the count as a
whole rose in both trials. The clock arrival read on the global routes
(``estimate_parasitics -global_routing``) disagrees with both the tree's
M7 estimate and run 5's routed clock: on trial 4 it puts the bank pins
late (``u_bank_h0`` at 512 ps against the top's registers at about 410 ps
at the fast corner), and on run 5's global routes it put them 20 to 110 ps
late as well, where the routed run 5 had them up to 80 ps early. The FIFO
rows spread from 653 to 740 ps there. The repair at global routing works on
that estimate, so its hold buffers follow skew that the routed top may not
have. The plan's bank part therefore has to be judged on routed
parasitics. The rise itself sits in the elbow's own links: the input
stage's scan links went from 112 to 160 and 162 chains with the input
fence at 35% fill, and the FIFO gained 72 chains into its own D pins, so
the FIFO rows' skew (the trees below their clock gates) and the order of
the input stage's scan chain are the next causes to work on.

Run 6: the top on bank run 8
----------------------------

With bank run 8 signed off, the top was built again from its views
(``make top-cts`` and ``make top-route``, 12 threads, aeb7cfb) with the
plan, the fences and the keep-outs. The plan gave the same branch (tap
``clkbuf_regs_0_clk``, 2 buffers, registers at 598.6 ps against 607.8 ps)
and pads on ``u_bank_h0`` to ``u_bank_h3`` (3, 1, 1 and 2 buffers). After
the tree's repair: setup +16.5 ps, hold +10.0 ps, 1,675 hold buffers (441
in the corner, cover 54.9%). Global routing: no overflow, 6 setup
endpoints repaired and 4,085 hold endpoints, which left 3,199 hold buffers
(567 in the corner, cover 57.8%; chains: 302 on the FIFO's scan links, 256
into its D pins, 126 in the input stage). Its detailed routing was started
at the end of the session and did not finish.

Fences
------

The west arm's launch strip runs 96 um along the elbow's north edge
instead of 48 um, and the input fence is sized at 35% fill instead of 45%
(``flow/top/fences.tcl``)::

    fences.tcl: launch_v         692 cells,   146.0 um2 in (61.506, 77.220) to (157.518, 85.320)
    fences.tcl: input           3982 cells,   606.6 um2 in (115.884, 35.100) to (157.518, 76.680)

Strap keep-outs
---------------

The two DRC markers of run 5 (M6.AUX.3 at (155.14, 121.47)) and its M6
short are a top wire of ``net7563`` ending on the bank's edge against the
end of ``u_bank_v0``'s VSS strap at local y = 35.1 um, which runs to the
edge (LEF pin ``VSS``, ``RECT 0 34.956 153.09 35.244``). The router kept
its spacing to the bank's obstruction but let the wire touch the strap's
end on the boundary. ``grt_pre.tcl`` now puts an M6 obstruction two
pitches wide outside the edge at each strap end, one pitch past its sides
(224 on run 5's database)::

    grt_pre.tcl: 224 M6 keep-outs at the banks' strap ends

Whether this clears the short is read on the next routed database.

Not run here
------------

No trial went past global routing, so the routed skew, the ECO stage's hold
buffers, the keep-outs' effect on the M6 short and the budgets on the
planned tree are read on the next full run.
