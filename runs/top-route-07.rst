Run 5: the GDS row offset, the touch-up stage
==============================================

The database is run 5 after its ECO stage (runs/top-route-05.rst,
top-route-06.rst), unchanged. Every trial here ran on a copy of its work
folder (``build/scratch/touch``), on 12 threads unless said otherwise, so
that ``build/topflow`` stayed as recorded.

The GDS row offset of the corner stage
--------------------------------------

The corner stage's GDS put FS cells one row (0.27 um) from their database
places, and lvs stopped on it (top-route-06). Its GDS merge log reads::

    Warning: Macro not found in LEF file: DECAPx6_ASAP7_75t_L - creating dummy macro (line=4198, cell=, file=6_final.def)
    ... 149 such lines, one for each standard cell master

The copied work folder kept ``klayout.lyt`` from ``build/topflow``, and
ORFS writes the LEF paths in it relative to the results folder
(``../../../../../../../../../opt/orfs/flow/platforms/asap7/lef/...``). The
copy lies one folder deeper, so those paths pointed at ``/var/opt/orfs``,
which does not exist; KLayout then read every standard cell as an empty
stand-in of no size, and a flipped cell's origin lost the cell's height.
The bank's and the top's own merges have no such line.

Fix: ``flow/scripts/check_merge.sh`` judges the merge log after each
finish (``make bank-final``, ``make top-final``): a missing or unfinished
log, or any warning other than the DEF units note and the register file's
empty GDS (``GDS_ALLOW_EMPTY``), fails the build. Seen: it passes the
bank's and the top's merge logs and fails the corner stage's (149
unexpected warnings) and a missing file. A work folder that is copied
needs its ``klayout.lyt`` removed, so that ORFS writes it again in place;
the trials below did that.

Touch-up stage
--------------

``flow/top/eco_touch.tcl`` (``make top-touch``) reads the ECO stage's
database, 5_4_eco.odb, and its own extraction (``5_eco_after.spef``,
written after the database, so it is the database's), and:

- puts a buffer (``TOUCH_BUFFER``, BUFx12f) halfway between each pin over
  the slew limit and its driver, judged on that extraction;
- removes the wires of only the nets named by the ECO stage's last
  routing report (``5_eco_drc.rpt``, 15 violations, 14 signal nets) and of
  the nets the new buffers cut, and routes those again in detail with
  every other wire kept;
- optionally moves hold buffers off the rail stack columns of a box
  (``TOUCH_SPREAD_BOX``).

The midpoint of ``place4488``'s wire, (240.68, 39.15) um, lies on
``u_bank_h0``; the legalizer put the buffer in the south spine at (240.68,
78.84) um, 39.7 um away. Slew, from the stage's own extraction at its end:
``place4488/A`` was the only pin over the limit before and no pin is over
it after, in each of the trials that ended.

The detailed router, given a routed database with a few nets unrouted,
keeps the other wires: its first iteration found 413 violations (the ECO
stage's full route, 12,591), and pin access ran on 6,386 pins. Each of its
first two iterations still visits the whole die (about 25 minutes each).

First trial (8 threads, routing report nets only, up to 32 iterations),
violations by iteration::

    0: 413   1: 200   2: 194   3: 53   4: 46   5: 46   6: stopped

Its report after the fifth iteration had 46 violations, 40 of them within
x = 150.6 to 152 um, y = 77.8 to 82.4 um, at the VDD stack of x = 151.2
um. It was stopped in its sixth iteration, since each later iteration
takes ten minutes or more and it would have run to 32.

What stands there, in 5_4_eco.odb: 59 cells overlap x = 150.6 to 151.8
um, y = 77.5 to 83 um, a strip of 1.2 um by 5.5 um on the stack column: 27
scan flops of the launch and delay registers (SDFHx1), 27 hold buffers
(BUFx2), a clock leaf buffer (BUFx24), a clock load buffer and three
inverters. ``net5339``, which the router kept rerouting there, is the
scan enable of 49 launch flops. In x = 130 to 155.2 um, y = 70 to 86.4 um
the ECO stage's database holds 546 hold buffers. Their chains start at
launch register outputs (237 chains, ``u_launch_v*`` QN), the front stage
(51) and the delay registers (28), and end at the inverters before the
bank inputs (386 sinks), scan inputs (SI, 156) and data inputs (D, 17):
hold on the launch registers' paths into the banks and on the shift path
needs the delay, and it is placed where the cells are densest.

Taking the stack out where the router fails was judged on our own drop
estimate (``flow/top/ir_estimate.tcl``, the engine of ``make top-ir``) on
5_4_eco.odb: as it is, VDD 1.89% at ``u_bank_v1`` and VSS 1.87% at
``u_bank_h3``; with the VDD stack of x = 151.2 um removed for y = 77.3 to
83.2 um and the VSS stack of x = 148.5 um for y = 77.3 to 80.5 um, VDD
2.70% at ``u_launch_v2/q[61]`` (151.88, 79.65) um, over the 2% limit
(DR-13). The stacks stay.

Why so many hold buffers: the fast-corner hold paths through three of the
strip's buffers (``report_checks -path_delay min -through``, on the same
database and extraction) run from launch registers to the spine stations,
``u_launch_v2/q[18]`` to ``u_station_v2/q[18]``, ``u_launch_v3/q[74]`` to
``u_station_v3/q[74]`` and ``u_launch_v2/q[85]`` to
``u_station_v2/q[85]``. The launch registers' clock arrives at 376.8 to
380.2 ps, the stations' at 496.1 to 520.9 ps, 119 to 141 ps later, and
each path carries a chain of three or four hold buffers; its setup slack
at the slow corner is +816.8 to +867.1 ps. The fourth, through
``hold9495``, is a scan shift path between two launch registers whose
clocks arrive 55 ps apart (leaf buffers ``clkbuf_leaf_28_clk_regs`` and
``clkbuf_leaf_46_clk_regs``).

Second trial (routing report nets, and the hold buffers within 0.8 um of
the stack columns in x = 146 to 155.2 um, y = 76.5 to 84 um moved off
them, up to 10 iterations). Placing them took three attempts: the
legalizer left legal cells on a placement blockage over the strips, then
took moved buffers back onto the sites they had left; with the strips'
free sites held by locked fillers while it ran, 79 hold buffers on the
columns at x = 148.5 (VSS) and 151.2 um (VDD) moved 18.07 um on average,
21.17 um at most, all out of the strips. Violations by iteration::

    0: 1,597   1: 506   2: 445   3: 203   4: 121   5: 102   6: 72
    7: 60      8: 46    9: 41    10: 31

1 h 25 min of detailed routing. Of the 31 left, 16 are at the VSS stack
of x = 137.7 um and 7 at the VDD stack of x = 140.4 um, y = 78 to 82 um,
where the buffers went; 6 remain at x = 148.5 and 151.2 um. The stage's
extraction read setup +36.1 ps and hold -2.4 ps (its input read +36.5
and -2.3 ps on the same engine). The trial is not taken: it moved the
corner's crowding 12 um west and ended with twice the ECO stage's 15
violations. Its script is at commit 26c7d68.

Third trial, taken (slew buffer only, its nets routed again, up to four
iterations; ``TOUCH_DRC`` and ``TOUCH_SPREAD_BOX`` unset). The global
router's incremental pass removed the old wire of ``net10999`` itself
("wires of 0 nets removed" after it). Violations by iteration::

    0: 191   1: 142   2: 142   3: 16

41 min of detailed routing on 12 threads. The 16 are the ECO stage's 15
at the same places (the M6 short of ``net7563`` now against a VSS via at
y = 121.47 um) and one new M2 spacing between VSS and
``clknet_1_1_0_clk_regs`` at (156.69, 85.33) um. The stage's extraction
read setup +36.3 ps and hold -2.2 ps (input +36.5 and -2.3 ps) and no pin
over the slew limit.

Finish (6 min on 8 threads; ``check_merge.sh``: clean) and a partial
sign-off run on the copy (``--only slack,electrical,grid,ir,routing,lvs
-j 8``, 20 min, not recorded)::

    SIGNOFF FAIL gsu_top (not signed off): 3 passed; failed: electrical; open: routing, lvs
    figures: wire_length_um=2.7878e+05 period_ns=1.176 setup_slack_ns=0.009648 hold_slack_ns=0.00476

.. list-table::
   :header-rows: 1

   * - check
     - ECO stage (top-route-06, whole run)
     - touch-up stage
   * - slack
     - setup +9.8 ps, hold +3.9 ps
     - setup +9.6 ps, hold +4.8 ps (func FF), met in both modes at every
       corner
   * - electrical
     - ``place4488/A`` 0.44 ns
     - no pin over a limit; the check failed only on the pending row
       ``gsu_top:electrical:slew/*``, which it asks to remove (removed)
   * - ir, grid
     - VDD 1.81%, VSS 1.86%; passed
     - worst 1.86%; passed
   * - routing
     - 15: M3 shorts 7, M3 spacings 5, M2 spacing 1, M6 short 2 (8
       shorts)
     - the same 15 at the same places (the router's new M2 spacing is
       not among sign-off's items)
   * - lvs
     - 2 shorts
     - the same 2 shorts

The stage is taken: ``make top-final`` now finishes from it
(``TOUCH_ROUTE_END_ITERATION = 3``), and the results of the copy went into
``build/topflow`` with the stage's stamp, after which ``make top-final
TOP_THREADS=12`` streamed the GDS again in place from the same DEF (merge
check clean) and rebuilt nothing else. The
routing, lvs and electrical rows of ``signoff/pending`` were updated to this
database and the slew row removed.

Its drc, ``signoff run signoff/gsu_top.toml --only drc -j 10`` on
``build/topflow`` (3,360 s, not recorded)::

    OPEN  drc          3 of 4 items passed, 3360 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (155.14, 121.47) in gsu_top, (155.14, 121.50) in gsu_top; stock blocks have none
            note: the deck ran on 697 of the die's 3483 windows; --seed draws others

The two markers are the M6 short of ``net7563`` at ``u_bank_v0``'s edge,
as after the ECO stage (y = 121.92 um there); the pending row was moved
to them.

Own checks on the taken database
--------------------------------

Each script ran once on ``build/topflow`` (run 5 after the touch-up
stage), one after another, beside the drc run below:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - time
   * - ``tests/fourstate/run.sh``
     - 0 unknown control outputs after reset
     - 76 s
   * - ``tests/scan/run.sh top``
     - 9 of 9 chains pass, 16,710 scan flops, 2,303 shift cycles
     - 624 s
   * - ``tests/flat/run.sh``
     - met in every mode and corner: func slow setup +15.7 ps, hold
       +8.2 ps; func fast setup +191.8 ps, hold +4.8 ps; shift slow setup
       +782.1 ps, hold +30.3 ps; shift fast setup +889.8 ps, hold +7.1 ps;
       3,341 endpoints untimed in shift, as before
     - 376 s
   * - ``tests/budgets/run.sh``
     - 32 misses (33 after the ECO stage): worst margins h0 -90.5, h1
       +31.6, h2 -17.5, h3 -129.5, v0 +18.5, v1 -76.0, v2 -92.4, v3
       -57.4 ps; ``rst_n`` setup into ``u_bank_h3`` (-27.5 ps after the
       ECO stage) no longer misses, since the reset's wire now has its
       buffer; h3's worst is ``scan_in`` setup in func (-129.5 ps, was
       -117.8), a port the top leaves untimed in shift
     - 412 s
   * - ``tests/busplan/bus_plan.py``
     - 0 mismatches, worst segment slack +406.4 ps, longest segment
       469.7 um; doc/bus_plan.rst written again
     - 63 s
   * - ``tests/layout/figures.py top``
     - SLVT share 0.44%, L utilization 78.96%, channels 8.64 um, west
       spine 11.99 um
     - 4 s
   * - ``tests/latency/run.sh``
     - passed
     - 13 s

Conclusion
----------

The corner's routing violations follow its cells, not its stacks or the
router's effort: the stacks are needed for the drop, and moving the hold
buffers moved the violations with them. The corner needs fewer cells. The
largest share that can go are the hold buffers on the launch registers'
paths to the stations (237 chains from ``u_launch_v*``): the stations are
clocked about 120 ps after the launch registers, and those paths have
over 800 ps of setup slack. A later clock on the launch registers
(``insert_buffer -load_pins`` on their leaf nets after the tree, with the
paths into them from the delay registers judged as well), a tighter leaf
skew in the corner, and the launch and input fences spread westward,
judged at global placement by the cover, need the top to be built again
from its tree; that did not fit this session.

The corner stage of top-route-06 (``flow/top/eco_corner.tcl``, ``make
top-corner``, ``TOP_CORNER_BOX``) was removed from the tree with this
record; its script stands at commit bfaff85.
