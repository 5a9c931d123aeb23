Top sign-off run and ECO stage
==============================

The routed top of top-route-02 (run 3) had its first whole ``signoff run``
(``--record``, 63 minutes on eight cores). It ended in SIGNOFF FAIL with 16
checks passed. The failures fall into four groups: sign-off settings that the
top's configuration lacked, misses that an ECO on the routed database can
repair, a grid fault at the elbow's bottom edge, and the grid's IR drop.

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - cause
   * - structure
     - 5 of 6, 8 unread inputs
     - ``s_axis_tdata[127:120]``, which the record format ignores
   * - crossings
     - 1 of 2, 160 crossings unlisted
     - no ``[[crossing]]`` entry in the top's configuration
   * - sdc
     - 22 of 23
     - no func budget for the scan ports
   * - equiv, rtl
     - 5 of 6, 4 of 6
     - the banks' rewired ``scan_in`` pins, and synthesis's split of
       ``u_control.s_axis_tready``
   * - electrical
     - 6 of 13
     - three pins up to 0.381 ns of slew (limit 0.32), nine ``scan_out``
       ports driven by their gates with no buffer
   * - slack
     - 24 of 30
     - hold -36.3 ps FF (24 endpoints), -12.4 ps SS (5); setup +63.0 ps
   * - routing, drc, lvs
     - 4 of 16, 3 of 11, 5 of 7
     - the 23 detailed-routing violations of run 3 (one short joins VDD,
       ``net5157`` and two gradient pins); VSS open at the bottom row
   * - grid
     - 6 of 7
     - 493 VSS pins and shapes cut off, all in the elbow's bottom row
   * - ir
     - 0 of 2
     - VDD 5.19% (36.3 mV at ``u_bank_h3``, limit 2%); VSS not judged while
       it is in two pieces
   * - levels
     - 0 of 1
     - the bank's own sign-off fails (bank-route-01, run 5)

The DRC deck ran on 697 of the die's 3,483 windows, as the command draws
them. Power came to 290.4 mW, with 35.0 mW for each bank from its own run.

Configuration
-------------

The configuration now lists the two reset synchronizers, the seven request
and acknowledge levels of the configuration, clear and status handshakes as
synchronizers, and the configuration shadow and the status copy as data
qualified by them (doc/interface.rst, configuration transfer). It allows
the ignored record byte, names the ready register that synthesis splits
into three under ``[[retimed]]``, holds each bank's ``scan_in`` at 0 in the
functional comparison (the bank reads it only in shift), and gives the scan
ports in func the budgets the SDC already has. On run 3, with
``--only`` and an output folder of their own, structure, crossings, sdc,
equiv and rtl then passed (7 of 7, 7 of 7, 23 of 23, 6 of 6, 6 of 6).
A first form that named the banks' pins under ``[[inserted]] ports``
stopped both comparisons (``u_bank_*/scan_in matches no port of the final
netlist``).

ECO stage
---------

``flow/top/eco.tcl`` runs on the router's database (``make top-eco``, part
of ``top-final``). In order, it:

* moves every gradient pin that lies within 0.144 um of an M7 strap's
  footprint along the edge, or 0.5 um across it, to the next free track past
  the edge's last pin (``pin_clear.tcl``, which the flow's hook after the
  power grid now also calls; 9 pins, ``s_axis_tdata[90:82]``),
* puts a BUFx4f between each ``scan_out`` gate and its port,
* repairs slew (10% margin) and hold (``HOLD_SLACK_MARGIN``, 10 ps) on
  parasitics extracted from the routes and read at both corners: 5 slew
  buffers and 390 hold buffers for 353 endpoints,
* empties the elbow's bottom row: its taps and rail go, a placement
  blockage covers it, and its 209 cells move up,
* legalizes with every unchanged cell locked, routes the changed nets again
  globally, and routes the whole top again in detail from those global
  routes.

Four things were learned on the way, each from a failed attempt:

* A detailed route of the touched nets alone routes every net again over
  the old wires (672,541 violations in the bank's first iteration) and
  stops on an open net (``checkConnectivity break``). Every signal wire
  therefore goes before the detailed route.
* Taking the bottom row out, as the bank does, made the legalizer reject
  131 fenced cells (``DPL-0008 Region placement check failed``), as in
  top-route-01. The row now stays, under a blockage.
* Removing cells before repair upset the parasitics estimate
  (``EST-0104 inconsistent parasitics state``), so the row is emptied after
  repair.
* ``extract_parasitics`` orders every wire again and drops the detailed
  router's patch shapes. The stage wrote its database after extracting, and
  the bank's first run of its ECO failed sign-off on 7,585 M2 min-area
  violations. The database is now written first. A first top ECO run with
  that fault was stopped at its tenth routing iteration (25 violations).

ECO result
----------

The stage took 1 h 43 min on twelve threads, 1 h 38 min of it the detailed
route (30 GB at its peak). The route went from 12,012 violations after its
first pass to 25 in its seventh iteration, 6 in its ninth and 2 at its
sixteenth and last, both the same short at ``u_bank_v0``'s east edge::

    violation type: Short
        srcs: net:VDD net:net5157
        bbox = (155.0610, 111.0400) - (155.1420, 111.0720) on Layer M6

The flow's finish stage then wrote the GDS. ``signoff run --record`` on the
result, with the configuration above:

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - after the ECO stage
   * - checks passed
     - 16
     - 22
   * - setup, slow (ps)
     - +63.0
     - +59.0
   * - hold, fast and slow (ps)
     - -36.3 FF (24 endpoints), -12.4 SS (5)
     - -4.0 FF (8 endpoints), -13.3 SS (1, ``scan_in[0]`` to
       ``u_delay_h1/q[82]`` SI)
   * - slew over 0.32 ns
     - 3 pins, worst 0.381 ns
     - 1 pin, ``rebuffer9775/A`` 0.373 ns
   * - ports without a buffer
     - 9 (``scan_out``)
     - 0
   * - routing and LVS shorts
     - 23 violations, 4 shorts
     - 2 violations, 1 short (``net5157``)
   * - grid
     - 493 VSS pins and shapes cut off
     - passes
   * - IR drop, VDD and VSS
     - 5.19%, not judged
     - 5.19%, 40.2%
   * - DRC
     - 8 rules fail, all at the gradient pins and ``u_bank_v0``'s edge
     - 1 rule fails (M6.AUX.3, 2 markers at the short)

With VSS now in one piece, its drop is judged for the first time and reads
40.2% at ``clkbuf_0_clk`` on the south arm's top edge (y = 86.4 um). The
M7 VSS straps end 0.5 um below that edge (their last via is on the rail at
85.89 um), so the cells on the arm's top row reach VSS only along the
18 nm rail. The next grid needs vias to that rail as well (DR-13).

The flow's estimate after the stage read +21.4 ps setup and +0.2 ps hold.
The routed top again passes the project's own checks: scan shift through
9 of 9 chains, gate-level four-state with 0 unknown outputs, SLVT 0.4%, L
utilization 78.96%, channels 8.64 um and a west spine of 11.99 um, and the
bus plan with 0 mismatches (worst segment +430.0 ps). Flat timing meets
setup everywhere and misses hold by 4.2 ps (slow, 1 endpoint) and 21.1 ps
(fast, 77 endpoints), and the budgets show the same 39 misses as before.

.. image:: gsu_top_final.png

IR drop
-------

The drop is worst at ``u_bank_h3``, where the solver feeds the bank's
35 mW at one node, and top-level cells in the elbow's corner read up to
3.5%. A trial on a copy of the routed database, with the M8 and M9 straps
widened from 1.6 to 8 um about their centres, read 3.42% at the same node
(``signoff run --only ir,grid`` on the copy). That width breaks the deck's
M8.W.5 and M9.W.5 (at most 2 um), so the trial only shows that the upper
mesh carries about a third of the drop. The next grid needs more straps on
M8 and M9 at 2 um and more M6 to M7 cuts over the banks, and a rerun of the
top from its floorplan. The ECO stage leaves the grid as it is.
