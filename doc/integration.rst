Escolar-GSU integration notes
=============================

Escolar-GSU is handed over as one hardened block, ``gsu_top``, an L-shaped
outline that holds the top's own logic in its elbow and eight copies of the
bank partition ``gsu_bank`` in its two arms (``u_bank_h0`` to ``u_bank_h3``
in the south arm, ``u_bank_v0`` to ``u_bank_v3`` in the west arm). The chip
places four of these units, one for each group of four hash-grid levels. Each
unit takes gradient records from the MLP engine on the inner edges of its
notch, and sends its drain stream and its APB toward the network router from
the bottom edge of its elbow. The behaviour at the ports is specified in the
interface specification (``doc/interface.rst``), and the sizes and budgets are
derived in the plan (``doc/plan.rst``). These notes collect what the chip
needs at the block's boundary.

Where the figures come from
---------------------------

Every figure on this page comes from sign-off run 5 (runs/signoff-05.rst),
release 1.1: bank run 13 and top run 10 of one ``make signoff`` from an empty
build folder at e4f54aa. The top is built on the committed bank views, which
are byte for byte the ones written from bank run 13, so the top's and the
bank's figures come from one pair of databases.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it is
     - record
   * - bank run 13
     - the bank after its ECO and touch-up stages, whole and release
       sign-off run, SIGNOFF PASS. It repeats bank runs 8c to 12 exactly
     - runs/signoff-05.rst; runs/signoff.csv holds bank run 11, the same figures
   * - top run 10
     - the top after its ECO and touch-up stages, whole and release
       sign-off run, SIGNOFF PASS, the project's own checks (all pass) and
       the hand-off views. It repeats top run 9 (runs/signoff-04.rst)
       exactly
     - runs/signoff-05.rst; runs/signoff.csv holds top run 9, the same figures

Both levels read SIGNOFF PASS under ``--release``, every project script
passes, and ``signoff/pending`` is empty: the unit is signed off as the
requirements define it.

Outline and notch
-----------------

The outline is not drawn by hand. ``flow/top/plan.py`` derives it at every
build from the bank's abstract, so it changes only when the bank's size does.
A bank is W by H = 153.09 by 77.76 um (runs/top-place-01.rst, unchanged
through bank run 8c at 11,904 um2). The channel c between banks is 8.64 um,
the only legal value up to 12 um on the banks' pin grid. The west spine takes
the widest channel the grid allows under 12 um (11.99 um), and a strip of
2.05 um runs along the die's outer edges (doc/design_review.rst, DR-11). The
bounding box is then 2 x 2.05 + 5W + 3c + 11.99 um wide and 5H + 4c high.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bounding box
     - 807.5 by 423.4 um, 341,847 um2 (top run 10)
   * - elbow, the top's own logic
     - x from 0 to 167.1 um, y from 0 to 86.4 um
   * - south arm
     - y from 0 to 86.4 um, x out to 807.5 um
   * - west arm
     - x from 0 to 167.1 um, y up to 423.4 um
   * - notch
     - x above 167.1 um and y above 86.4 um, 640.3 by 337.0 um
   * - area of the L
     - about 126,100 um2, the box less the notch

The notch belongs to the MLP engine's weight memory, and the unit puts
nothing in it on any layer. ``flow/top/floorplan.tcl`` cuts back to the
elbow's right edge each row that reaches into the notch, and the two rows
just under it, so no cell can be placed there. It also puts a routing
obstruction over the notch on each routing layer of the technology. The power
grid keeps its straps out of those
obstructions, and ``flow/top/sources.tcl`` places a bump only where its whole
pad lies in the L. The only shapes that touch the notch's edges are the
gradient pins, which end exactly on them. ``make top-check``
(``tests/checks/check_top_floorplan.py``) holds the legalized placement to
this: no row, cell, wire, supply shape or pin in the notch, and an
obstruction over it on M1 to M9.

Pins
----

Signal pins sit on the elbow's left and bottom edges and on the notch's two
inner edges. The gradient
pins are placed one by one by ``flow/top/floorplan.tcl``. The others are
placed by the pin placer inside the ranges that ``flow/top/io.tcl`` gives it,
in an order of its own, so their exact places can move from one run to the
next and must be taken from the final run's DEF or LEF.

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 8 8

   * - interface
     - ports
     - place
     - layer
     - pins
   * - gradients
     - ``s_axis_tdata[65:0]``
     - notch's upright inner edge (x = 167.1 um), stepping up from the
       inner corner
     - M4
     - 66
   * - gradients
     - ``s_axis_tdata[127:66]``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tvalid``
     - notch's lower inner edge (y = 86.4 um), stepping right from the
       inner corner
     - M5
     - 65
   * - drain
     - ``m_axis_*``
     - elbow's bottom edge, x from 1 to 166.1 um
     - M5
     - 259
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - elbow's bottom edge, x from 1 to 166.1 um
     - M5
     - 83
   * - core clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - elbow's left edge, y from 1 to 85.4 um
     - M4
     - 21
   * - supplies
     - ``VDD``, ``VSS``
     - the M9 straps over the whole L
     - M9
     -

Gradient pins start 1 um from the inner corner and take every second track
(0.096 um), and each is 0.192 um long. A pin that would land on an M7 strap's
via stack moves on past the last pin of its edge (``flow/top/pin_clear.tcl``),
because no route can reach it there (runs/top-route-02.rst, run 3). Every
gradient pin stays within 30 um of the inner corner. The edge pins use the
platform's pin layers, M4 on the left edge and M5 on the bottom edge, with at
least two tracks between pins.

Power and bumps
---------------

The bank has rails on M1 and M2, straps on M5 and M6, and its supply pins on
M6. The top has rails on M1 and M2, M7 straps of 0.544 um every 5.4 um that
reach down to the rails and the banks' M6 pins, and a mesh of 2 um straps on
M8 and M9, each net every 6.25 um (``flow/top/pdn.tcl``). The unit's supply
pins are its M9 straps and nothing else (``flow/top/supply_pins.tcl``).

The bumps are the power sources of the top's sign-off run. ``make
top-sources`` (``flow/top/sources.tcl``) writes them from the floorplan into
``signoff/gsu_top.sources.toml``, which ``signoff/gsu_top.toml`` includes.
The current file was written at 620f250 for the present grid
(runs/top-grid-01.rst).

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps
     - feed points
   * - VDD
     - x = 9.375 + 50i, y = 43.2 + 50j
     - 37
     - 824
   * - VSS
     - x = 56.25 + 50i, y = 18.2 + 50j
     - 48
     - 1,152

Each rail has a bump every 50 um both ways, and the VSS rows lie 25 um from
the VDD rows. The VDD rows are centred on the south arm, which is less than
two pitches high, so that the arm gets bumps of both rails. A bump column
stands over an M9 strap of its own net, and its 16 um pad feeds the up to
three straps of that net under it at points 2 um apart. A bump counts only
where its pad lies in the L and at least half its points land on a strap. The
chip's bump map must match these places, or the top's drop must be analysed
again with the chip's own bump places.

The drop allowed is 3% per rail from these points down to the cells. Package
and bump drop are not in it. The drops of the two levels add, because a
bank's current passes through the top's grid first, and the 3% is split in
their limits.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 24 24

   * - level
     - share
     - limit
     - latest static drop
     - run
   * - bank
     - 1.0%
     - ``signoff/gsu_bank.limits.toml``
     - 0.37%
     - bank run 13
   * - top
     - 2.0%
     - ``signoff/gsu_top.limits.toml``
     - VDD 1.81%, VSS 1.87% (13.1 mV)
     - top run 10

Together the two levels read about 2.2% on these runs. The top's margin
is small. The touch-up stage cuts the rail via stacks to two cuts each, which
did not move the drop (runs/signoff-02.rst); with two rail via stacks taken
out of part of the elbow's corner, our own estimate read 2.70% on top run 5
(runs/top-route-07.rst), so the stacks there must stay.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - pin
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - elbow's left edge
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - elbow's bottom edge

The two clocks are asynchronous. Every path between them ends at a
synchronizer or at a register that a synchronized handshake holds stable, and
the SDC bounds each to 1 ns inside the unit, so the chip needs no phase
relation between them. The top's analysis takes 35 ps of setup uncertainty and
8 ps of hold uncertainty on both clocks, with 5% derates.

The top has one tree for ``clk``, from its pin. After the tree,
``flow/top/clock_plan.tcl`` aims every ``clk`` register of the top and of the
eight banks at one latency, the mean arrival at the top's own registers (the
plan, Clock trees and scan). Every port budget in ``constraints/gsu_top.sdc``
counts from that mean arrival (``at_mean_arrival``), not from the pin. For the
chip the unit's ``clk`` pin is therefore a sink with an insertion delay equal
to that mean. ``flow/scripts/views.tcl`` writes that mean at each corner into
the clock pin's clock-tree-path arcs of the top's Liberty view (``make
views``), so that the chip's tree builder can balance against it. The views
of top run 10 give:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - insertion delay in ``build/handoff/gsu_top``
     - slow
     - typical
     - fast
   * - ``clk``
     - 581.6 ps
     - 451.8 ps
     - 378.6 ps
   * - ``pclk``
     - 98.5 ps
     - 78.9 ps
     - 67.6 ps

The chip's tree must deliver the ``clk`` edge at each unit's pin ahead of the
chip's own registers on the gradient and drain interfaces by this insertion
delay, about 0.58 ns at the slow corner. The top closes its side of each port
against the mean edge with a minimum delay of 0 ps. A chip register clocked
early therefore costs hold on the gradient inputs and setup on the drain
outputs, and one clocked late costs the reverse, all out of the chip's own
share of the budgets under Port timing. The figure moves with every build of
the top, so the chip should take it from the views of the release it
integrates. The transition at the ``clk`` pin was not measured.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a
two-flop synchronizer (``rtl/gsu_reset_sync.v``) that samples the pin on its
own clock, and every register behind it is reset synchronously, because ASAP7
has no scan flop with an asynchronous reset. Assertion and release both take
effect on the clock, so both clocks must run while either reset is low. The
SDC bounds the wire from each reset pin to its synchronizer to 1 ns and drops
its hold check, so either reset needs no timing relation to the clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - reset
     - domain
     - minimum length
     - after release
   * - ``rst_n``
     - core
     - 4 ``pclk`` cycles (40 ns, 34 ``clk`` cycles)
     - the banks are zeroed, and ``s_axis_tready`` rises as the interface
       specification gives under Latencies
   * - ``presetn``
     - APB
     - 4 ``pclk`` cycles
     - an access presented at once is held with ``pready`` low until the
       synchronized reset releases, and the core keeps its configuration

The interface specification gives the edge at which each reset acts, the
transfers it loses, what each reset does alone and together (Resets) and how
resets meet other requests (Where requests meet). The testbench's ``resets``
run applies both resets, alone and together, for exactly 40 ns
(doc/test_plan.rst), and it passed in the bench and gate-level checks of top
run 10's whole sign-off run (runs/signoff-05.rst).

Scan and test mode
------------------

In ``shift`` the chip holds ``scan_en`` at 1 and runs ``clk`` and ``pclk`` at
100 MHz through their own pins. In ``func`` it holds ``scan_en`` at 0 and
ties ``scan_in[8:0]`` off. Each ``scan_out`` pin is driven through an AND gate
with ``scan_en``, so it stays 0 in ``func``, and the testbench asserts this.
Every flop is an SDFH scan flop, whose only output is QN, so every flop
inverts the chain.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - chain
     - pins
     - clock
     - contents
   * - 0 to 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - a share of the top's ``clk`` flops, then the chain of ``u_bank_h0`` to
       ``u_bank_h3`` in turn
   * - 4 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - a share of the top's ``clk`` flops, then the chain of ``u_bank_v0`` to
       ``u_bank_v3`` in turn
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - the top's ``pclk`` flops

``flow/top/scan_chains.tcl`` stitches the chains after global placement. It
shares the top's ``clk`` flops among chains 0 to 7 nearest pair of flop and
bank first, each chain taking at most a tenth more than an eighth of them,
and no chain ends on a synchronizer's first stage.

On top run 10, ``tests/scan/run.sh top`` traced and shifted all 9 chains, and
all 9 passed with 16,710 scan flops in 2,303 shift cycles
(runs/signoff-05.rst). That is the longest chain (2,143 flops) plus
the script's margin of 160 cycles. The scan run holds both resets asserted
and the other inputs at 0, and shifting does not depend on them. Shift timing
met at both corners in sign-off and in flat timing on the same run.

Only shift is a timed mode. No capture mode is constrained, and ``scan_en``
is held constant in each sign-off mode, so its change between shift and
capture is not timed. No ATPG pattern set or fault coverage exists for the
unit yet.

Port timing
-----------

Each budget below is the chip's share of the cycle, counted from the mean
``clk`` or ``pclk`` arrival at the top's registers, with a minimum delay of
0 ps. They are the specification's limits in
``signoff/gsu_top.limits.toml``, and ``constraints/gsu_top.sdc`` sets the same
values. In the SDC each group names its ports, and the branch on the mode
that follows the scan group sets the ``clk`` values.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 16 28

   * - ports
     - clock
     - func
     - shift
     - in ``constraints/gsu_top.sdc``
   * - gradients in, ``s_axis_tready`` out
     - ``clk``
     - 470 ps
     - 3.0 ns
     - "gradient stream", then the mode branch
   * - drain out, ``m_axis_tready`` in
     - ``clk``
     - 590 ps
     - 3.0 ns
     - "drain stream", then the mode branch
   * - APB in and out
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - "APB, with scan chain 8 in shift"
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 470 ps (tied off, kept only so that every path stays constrained)
     - 3.0 ns
     - "scan", then the mode branch
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4.5 ns
     - 3.0 ns
     - "APB, with scan chain 8 in shift"
   * - ``rst_n``, ``presetn``
     -
     - asynchronous, the top's own wire to the synchronizer bounded to
       1.0 ns with no hold check
     - as func
     - "resets"

The SDC drives every input through a BUFx2_ASAP7_75t_R and loads every output
with 4 fF. A chip net that drives a pin more weakly or loads it more heavily
is outside what the top was timed for, so the chip should buffer at the pins.
The flow's own runs, which read the SDC without a sign-off mode, leave
``scan_en`` free and give the scan ports a 7 ns window on the 1,176 ps clock
so that their paths get repaired. Only the sign-off modes set the budgets
above.

The committed SDCs take the mode from the environment variable
``SIGNOFF_MODE`` and measure the mean arrival with ``at_mean_arrival``, a
procedure of the sign-off command's Tcl helper (``/opt/signoff/sdc.tcl``)
that only OpenSTA can run. They are therefore not handed over. ``make
views`` hands over instead the constraints as OpenSTA read them in each
sign-off mode at each sign-off corner, written out with ``write_sdc``. Each
budget then counts from the clock pin of one register, the one nearest the
mean arrival at that corner (``set_input_delay -reference_pin``), so the slow
and fast files can name different registers. The files read without the
helper and without the variable, and ``make views`` fails unless each one,
read alone on the routed database, gives the same worst setup and hold
slack as the committed SDC in its mode.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - mode
     - what it sets
   * - ``gsu_top/gsu_top_func_slow.sdc``, ``gsu_top_func_fast.sdc``
     - func
     - ``clk`` at 1,176 ps, ``scan_en`` held at 0, the budgets above
   * - ``gsu_top/gsu_top_shift_slow.sdc``, ``gsu_top_shift_fast.sdc``
     - shift
     - ``clk`` at 10 ns, ``scan_en`` held at 1, 3.0 ns on every core port
   * - ``gsu_bank/gsu_bank_func_slow.sdc``, ``gsu_bank_func_fast.sdc``
     - func
     - the bank's port budgets (doc/budgets.rst), ``scan_en`` held at 0
   * - ``gsu_bank/gsu_bank_shift_slow.sdc``, ``gsu_bank_shift_fast.sdc``
     - shift
     - ``clk`` at 10 ns with the func budgets, 4.0 ns to ``scan_out``,
       ``scan_en`` held at 1

The folders are under ``build/handoff``. The reasons for each exception
stand as comments in ``constraints/gsu_top.sdc`` and
``constraints/gsu_bank.sdc``, which ``write_sdc`` does not carry over.

Top run 10 met these budgets in both modes at every corner in its sign-off
run, with a worst setup slack of +35.1 ps and hold of +2.0 ps over the whole
unit, both at the slow corner. Slack at each port group was not recorded.
Sign-off sees the banks through their Liberty views, so flat timing with both
levels' netlists and SPEF (``tests/flat/run.sh``) covers the paths across the
bank boundary. On the same run it meets every mode and corner: func setup
+10.7 ps at the slow corner, hold +7.3 ps at the fast corner
(runs/signoff-05.rst).

Power at the sustained workload
-------------------------------

Power is read by the sign-off run on the activity of the testbench's
``workload`` run, which sends records back to back at 850 MHz (eight
accumulates per cycle) and drains each batch, 16,306 cycles in all
(runs/signoff.csv). Each bank copy counts with its own sign-off run's power.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - figure
     - value
     - run
   * - one unit
     - 291.1 mW
     - top run 10, sign-off, runs/signoff.csv
   * - of which the eight banks
     - 8 x 35.0 mW
     - bank run 13, whose own sign-off power each copy counts with
   * - one bank
     - 35.0 mW
     - bank run 13, sign-off (runs/signoff.csv holds bank run 11, the same figure)
   * - the sixteen register files of one bank, with 1.5 mW each added
     - 29.8 mW of 34.7 mW
     - bank run 4, runs/bank-route-01.rst, the last run with a breakdown
   * - four units
     - about 1.16 W
     - four times the unit's figure

Estimates and open points
-------------------------

These figures rest on estimates:

- The register file (``fakeregfile_128x64``) has a typical view only. Both
  SDCs time it with a 10% derate each way, and every path through a register
  file, in the bank and in flat timing, rests on that view.
- Each register file is counted at 1.5 mW beyond its Liberty power
  (``signoff/gsu_bank.toml``). That is 24 mW a bank and 192 mW a unit, about
  two thirds of the unit's 291.1 mW, and the drops of both levels rest on it.
- The top's sign-off timing, power and drop see the banks through their
  abstracts and their own runs' figures.

These were not run or not checked:

- the notch on the routed database, which ``make top-check`` does not read
  (the router's obstructions keep wires out). The top's LEF of run 10
  (``make views``) obstructs every layer over the L only, from x = 0 to
  167.13 um at full height and over the south arm up to y = 86.4 um, so the
  notch is free in the abstract
- DRC beyond the deck's sample (697 of the die's 3,483 windows on top run 10;
  ``signoff run --seed`` draws others)
- dynamic drop and current density on the grid, since only the static drop
  was analysed
- the transition at the ``clk`` pin
- capture at speed and ATPG
