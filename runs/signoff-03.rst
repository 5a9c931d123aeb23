Sign-off run 3: bank run 11 and top run 8
=========================================

The third ``make signoff`` from an empty build folder, at cb4e1e8, with
``SIGNOFF_RELEASE=1`` (both ``signoff run`` calls with ``--release``). It
is the first run of ``tests/signoff.sh`` as a whole: the bank's sign-off
runs beside the top's flow, and the top's beside the own checks. Started at
20:59; every step below is one of the script's, except where a paragraph
says otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make bank-final`` (bank run 11), beside ``make top-route``
     - 75 min
     - GDS; detailed route 32 min on 8 threads, 0 violations
   * - ``make bank-views``
     - 1 min
     - abstract and three Liberty views, each byte for byte the file in
       ``views/gsu_bank``
   * - ``signoff run signoff/gsu_bank.toml --release -j 3``
     - 18 min, beside the top's detailed route
     - SIGNOFF PASS, 31 passed
   * - ``make top-route`` (top run 8)
     - 1 h 49 min from the start
     - detailed route 55 min on 12 threads, 8 violations
   * - ``make top-final``: ECO stage, touch-up stage, GDS
     - 53 min, 25 min, 2 min
     - 0 violations after the touch-up stage
   * - ``make top-views``
     - 1 min
     - the top's GDS, netlist, SPEF, SDC, LEF and Liberty at three corners
   * - own checks
     - 13 min
     - all pass but ``tests/flat/run.sh`` (func slow setup -3.8 ps)
   * - ``signoff run signoff/gsu_top.toml --release``
     - see below
     - see below

Bank run 11
-----------

Every figure equals runs 9 and 10: the ECO stage read worst slack +0.25 ps
setup and -0.74 ps hold, the touch-up stage +0.25 ps and +5.33 ps with 0
violations. The whole release run on 3 cores read::

    SIGNOFF PASS gsu_bank: 31 passed; not applicable: frozen, antenna, levels

with setup +0.248 ps, hold +5.332 ps, power 35.022 mW and die area 11,904
um2, the figures of runs/signoff.csv, and ``"release": true`` in its
report. Its rebuilt check compared the four committed views with the ones
just built (4 of 4 passed).

Top run 8
---------

Up to the ECO stage's repair the top repeats run 7 (runs/signoff-02.rst) to
the figure: 2,911 hold buffers after the tree and 3,244 after global
routing; the detailed route's violations by iteration 11,981, 2,141,
1,735, 160, 64, 38, 35, 35, 8; setup -62.5 ps and hold -20.0 ps on the
routed wires; the ECO stage's setup repair to +9.9 ps, its 1,826 hold
buffers, its route ending 36, 28, 12, 12, 12, 20, and -90.5 ps setup and
+2.8 ps hold on its own extraction. The detailed route took 55 min (run 7:
1 h 15 min), the ECO stage 53 min (1 h 24 min), both with fewer jobs beside
them.

Touch-up stage
--------------

The stage has two new steps since run 7 (cb4e1e8), and both acted as
planned on the same ECO database::

    top_eco_touch: clearance on M6 at (155.142, 90.048) - (155.542, 90.080) beside u_bank_v0
    top_eco_touch: 20 violations in .../5_eco_drc.rpt, 6 signal nets
    top_eco_touch: 41181 rail stack vias narrowed to 2 cuts (...)
    top_eco_touch: 29 pins of u_fifo/net4469, 27.5 um from its driver, buffer at (47.72, 19.21)
    top_eco_touch: hold12432 taken off u_reset_sync/_0_, 1 loads moved to it
    top_eco_touch: u_reset_sync/hold12433 taken off net8371, 1 loads moved to it
    hold_buffers: u_bank_v0/rst_n at -14.27 ps, buffer at (155.05, 125.39)
    hold_buffers: u_bank_v1/sc_in[53] at 1.55 ps, buffer at (155.05, 216.01)
    top_eco_touch: 4 hold buffers for the budgets

- The clearance. The ECO route's spacing of ``u_delay_v0/net7596`` against
  ``u_bank_v0`` lies on an M6 track where the bank's abstract obstructs M6
  up to its east edge (x = 155.142 um) and the router lands a V67 via
  0.047 um from it. For such a spacing between one bank and one net, at the
  bank's edge and across the layer's direction, the stage now puts a
  routing obstruction on that track for 0.4 um out from the edge, one wire
  wide, for its own route only, and stops if a bank pin on that layer lies
  within spacing of it.
- The reset trunk. The ECO stage's hold buffers ``hold12432`` and
  ``u_reset_sync/hold12433`` (97 ps) stood ahead of every branch of the
  reset's trunk, for ``u_bank_v0``'s ``rst_n`` hold alone. The stage takes
  them off before its hold repair, which then puts three buffers on
  ``u_bank_v0``'s own branch (the -14.27 ps above, met after three rounds).

The router went 223, 99, 92, 2, 2, 0: **0 violations**, where run 7 kept
the M6 spacing through every try. On the stage's own extraction, whose
SPEF is the ECO stage's for the nets it does not edit, hold reads +7.5 ps
and setup -43.0 ps (TNS -578.4 ps), on the drain FIFO's paths from
``m_axis_tready`` as in run 7 (-44.1 ps there); no pin is over the slew
limit.

Own checks on run 8
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/latency/run.sh``
     - pass: 7 cycles to every bank, 6 from the SRAM read to the drain port
   * - ``tests/fourstate/run.sh``
     - 0 unknown control outputs in 25,508 checked cycles, pass
   * - ``tests/scan/run.sh bank``, ``top``
     - 1 of 1 chain; 9 of 9 chains, 16,710 scan flops, 2,303 cycles, pass
   * - ``tests/flat/run.sh``
     - fails: func slow setup **-3.8 ps on 1 endpoint**; hold +13.6 ps
       (slow) and +7.3 ps (fast) in both modes; shift setup +803.5 ps; no
       untimed endpoint
   * - ``tests/budgets/run.sh``
     - **0 misses** in both modes at both corners; worst margin by instance
       h0 +10.3, h1 +39.6, h2 +43.9, h3 +63.0, v0 +22.1, v1 +12.6, v2
       +13.4, v3 +17.1 ps; 8 exclusions (``scan_out`` in func, by its
       false path)
   * - ``tests/busplan/bus_plan.py``
     - 0 mismatches, worst segment slack +369.7 ps (doc/bus_plan.rst)
   * - ``tests/layout/figures.py bank``, ``top``
     - bank 53.82% at the floorplan, 55.95% routed, SLVT 0.00%; top SLVT
       0.47%, channels 8.64 um, west spine 11.99 um

The reset trunk's misses of run 7 (flat -8.1 ps on 12 endpoints, budget
-27.8 ps at ``u_bank_h3``'s ``rst_n``) are gone, and with them the last
budget miss: doc/budgets.rst is generated from this run.

The flat miss
-------------

The one endpoint is ``u_fifo/m_axis_tdata[143]``, on the drain FIFO's
paths from ``m_axis_tready`` that the flow's own extraction reads at -43.0
ps::

     1    4.0   35.3   15.5 1276.7 ^ m_axis_tready (in)
     6   11.0   65.4   39.8 1316.5 ^ hold6190/Y (BUFx2_ASAP7_75t_SL)
     4    3.2   48.6   29.5 1357.6 v u_fifo/_07067_/Y (NOR2x1_ASAP7_75t_SL)
     2    2.7   52.1   28.0 1386.0 ^ u_fifo/_07107_/Y (AOI21x1_ASAP7_75t_SL)
     4   10.2   29.0   32.9 1419.4 ^ u_fifo/rebuffer8374/Y (BUFx6f_ASAP7_75t_L)
     2    3.5   19.9   29.2 1454.4 ^ u_fifo/rebuffer8373/Y (BUFx3_ASAP7_75t_L)
    58   63.0   91.0   37.9 1492.9 ^ u_fifo/place4473/Y (BUFx10_ASAP7_75t_L)
               196.4   62.3 1555.3 ^ u_fifo/_08445_/A (AND4x1_ASAP7_75t_SL)
     1    1.0   25.2   57.8 1613.1 ^ u_fifo/_08445_/Y (AND4x1_ASAP7_75t_SL)
     1    1.4   16.5   33.0 1646.3 ^ u_fifo/hold6328/Y (BUFx2_ASAP7_75t_R)
     1    0.7   45.3   11.0 1657.4 v u_fifo/_08446_/Y (AOI21x1_ASAP7_75t_L)
     1    0.8   12.4   41.3 1698.8 v hold6329/Y (BUFx2_ASAP7_75t_R)
                            -3.8   slack (VIOLATED)

The select net of ``u_fifo/place4473`` reaches 58 loads across the FIFO's
rows, and its far load sees 196 ps of slew and 62 ps of wire; the two hold
buffers of the ECO stage on the same path (74 ps) are for the rows'
registers, whose gated clocks reach them about 100 ps after the output
registers' (671 ps against 572 ps on this path). Sign-off's own timing of
the top reads this path met, since its extraction differs from the flow's
SPEF that the flat check reads. The fix belongs at the cause: the select
net split between two drivers near the two halves of its loads, so that
the far half sees neither the slew nor the wire, in the touch-up stage
(run 8b below). Until run 8b met it, the row ``flat`` stood in
``signoff/pending`` with this figure.

Sign-off of the top
-------------------

The script's ``signoff run signoff/gsu_top.toml --release -j 10`` started
at 00:09. After 18 min it had passed every group it had finished but
routing, which failed on one item only::

    FAIL  routing      6 of 7 items passed, 502 s
            fail pending/rules/Metal_Spacing/*: nothing fails under the pending row gsu_top:routing:rules/Metal_Spacing/*: remove the row

and its drc had found no marker of M6.AUX.3 in the 143 windows it had
finished. The run was stopped, the rows of the routing spacing, of
M6.AUX.3 (whose cause was the M6 short at ``u_bank_v0``'s edge of run 5)
and of the budgets were taken out of ``signoff/pending``, the row ``flat``
took the figure above, and the whole release run was started again by
hand with the same command on 12 cores (``--out build/signoff/gsu_top``).
Beside it, ``signoff run signoff/gsu_top.toml --only
size,placement,routing,power,slack,constrained,exceptions --record``
wrote the top's recorded figures of run 8 into runs/signoff.csv (its own
``--out``), which still held run 5's.

The second whole release run took 47 min on 12 cores (drc 34 min on the
deck's 697 windows of the die's 3,483) and read::

    PASS  routing      6 of 6 items passed, 407 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  drc          3 of 3 items passed, 2065 s
            note: 491983 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  faults       8 of 8 items passed, 554 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gsu_top: 31 passed; not applicable: frozen, antenna, rebuilt

with ``"release": true`` and nothing left out in its report. Its figures:
setup +20.7 ps and hold +2.4 ps (both at the slow corner; +7.5 ps hold at
the fast corner), IR drop VDD 1.81% and VSS 1.87% (13.1 mV), power 291.1 mW,
0 routing violations, no LVS short, 0 judged DRC markers, mutants 93% and
85%, coverage 99.6% of lines and branches. So run 8 is signed off by the
command at both levels, but not by the project, since flat timing misses.

Top run 8b: the select net split
--------------------------------

The touch-up stage gained one step (79ac129): each buffer named in
``TOUCH_SPLIT`` gets a twin of its own cell, driven from the same input net
and placed at the centre of the buffer's farther half of loads, which move
to it. It adds no stage to the path. With ``TOUCH_SPLIT=u_fifo/place4473``
in the environment, ``make TOP_WORK=... top-final`` ran the stage again on a
copy of run 8's build folder, from the same ECO database, beside the
sign-off run above (at ``nice 10``)::

    top_eco_touch: u_fifo/place4473 split, 29 of 58 loads to touch_split_0 at (20.60, 14.07), 33.0 um from it

Every other step acted as in run 8 (the same clearance, slew buffer, the two
buffers taken off and the same four hold buffers). The router went 291, 101,
93, 2, 2, 0: 0 violations. On the stage's own extraction setup read -28.6 ps
(TNS -337.8 ps) where run 8 read -43.0 ps (-578.4 ps), and hold +7.5 ps.
``tests/flat/run.sh`` on its netlist and SPEF::

    flat: met (0 negative slacks, 0 unlisted untimed pins, 0 stale list entries, 0 failed sessions)
    FIGURE flat_setup_slack_func_slow_ns 0.0107
    FIGURE flat_hold_slack_func_fast_ns 0.0073

Func setup at the slow corner went from -3.8 to +10.7 ps, and hold did not
move. The setting went into ``flow/top/config.mk`` with the same value, and
run 8b's folder took the place of run 8's in ``build/topflow``, so that the
next ``make`` at 79ac129 finds the touch-up stage's stamp changed and runs it
again from the same ECO database. That run 8b repeats exactly under make
is expected from runs 6, 7 and 8, which repeated each other to the figure,
but was not shown for run 8b.

Sign-off and own checks of run 8b
---------------------------------

Run 8b's folder took run 8's place in ``build/topflow`` at 01:17 (run 8's
kept beside it), ``make top-views`` wrote its views, and ``signoff run
signoff/gsu_top.toml --release -j 11`` ran whole on it in 43 min (drc 25
min), beside the own checks::

    PASS  routing      6 of 6 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  faults       8 of 8 items passed, 582 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gsu_top: 31 passed; not applicable: frozen, antenna, rebuilt

with ``"release": true``. The record check compared run 8b's figures with
run 8's in runs/signoff.csv, which stay there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 8b
   * - setup, func SS (sign-off)
     - +20.7 ps
     - +35.1 ps
   * - hold, SS / TT / FF (sign-off)
     - +2.4 / +8.8 / +7.5 ps
     - +2.0 / +9.5 / +7.5 ps
   * - flat timing, func SS setup; FF hold
     - -3.8 ps (1 endpoint); +7.3 ps
     - **+10.7 ps**; +7.3 ps
   * - bank budgets
     - 0 misses, worst +10.3 ps (h0)
     - 0 misses, worst +10.3 ps (h0)
   * - bus plan
     - 0 mismatches, +369.7 ps
     - 0 mismatches, +370.9 ps
   * - IR drop, VDD / VSS
     - 1.81% / 1.87%
     - 1.81% / 1.87%
   * - power
     - 291.1 mW
     - 291.1 mW
   * - routing violations, LVS shorts, judged DRC markers
     - 0, 0, 0
     - 0, 0, 0

The own checks on run 8b, one after another with the paths of
``build/topflow``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/latency/run.sh``
     - pass
   * - ``tests/fourstate/run.sh``
     - 0 unknown control outputs, pass
   * - ``tests/scan/run.sh top``
     - 9 of 9 chains, pass
   * - ``tests/flat/run.sh``
     - met in both modes at both corners: func setup +10.7 ps (slow),
       hold +13.6 ps (slow) and +7.3 ps (fast), shift setup +803.5 ps; no
       unconstrained or unclocked endpoint
   * - ``tests/budgets/run.sh``
     - 0 misses; worst margin h0 +10.3, h1 +39.6, h2 +43.8, h3 +63.0, v0
       +22.0, v1 +12.6, v2 +13.3, v3 +16.9 ps; doc/budgets.rst
   * - ``tests/busplan/bus_plan.py``
     - first try failed: ``cannot read file
       /var/cache/escolar-gsu/trial/topflow/bank/entries4096/gsu_bank_slow.lib``,
       since the flow's ``vars.tcl`` named the copy's folder. With the
       folder's path set right in the three ``vars`` files of
       ``objects/``, 0 mismatches, worst segment +370.9 ps
       (doc/bus_plan.rst)
   * - ``tests/layout/figures.py top``
     - SLVT 0.47%, widest channel 11.99 um

The bank's own checks were not run again, since the bank did not change.
``signoff/pending`` is empty.

What is left
------------

Run 8b is signed off by the command at both levels (bank run 11), and every
project script passes on it. It is not the product of one ``make signoff``
run: run 8 is, and run 8b is run 8 with its touch-up stage run again by
make on a copy of its folder. One ``make signoff`` at 79ac129 or later from
an empty folder (about 4 h 15 min at this run's pace: 1 h 49 min to the
top's route, 1 h 20 min for its ECO, touch-up stage and GDS, 45 min for
its sign-off beside the own checks) makes the two one run, and release 1.0
waits for it.
