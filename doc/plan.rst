Escolar-GSU plan
================

Escolar-GSU accumulates the hash-grid gradients of one group of four levels
for the radiance-field training chip, which has four such units. Every core
cycle it takes one record from the MLP engine, finds the eight corners of the
record's grid cell, and sends one weighted update to each of eight banks. A
bank adds its update into a table of FP16 pairs held in sixteen SRAM macros.
When a batch ends, a drain reads and clears all eight tables in lockstep and
streams them to the optimizer. The ports, formats, registers and every rule
that a testbench needs are in the interface specification
(``doc/interface.rst``). This page covers the structure, the clocking, the
floorplan and the budgets, with the derivation of each main number.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``gsu_top``
     - input, scaling, hashing, steering, bus stations, drain collection and
       FIFO, APB registers and crossings
   * - bank partition
     - ``gsu_bank``
     - one master placed eight times, ``u_bank_h0`` to ``u_bank_h3`` (banks 0
       to 3) and ``u_bank_v0`` to ``u_bank_v3`` (banks 4 to 7)

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - ``clk`` pin, elbow's left edge
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - ``pclk`` pin, elbow's bottom edge

The two clocks are asynchronous. The modes differ only in ``scan_en`` (0 in
``func``, 1 in ``shift``) and in the ``clk`` period. Each reset goes through a
two-flop synchronizer, and every register behind it is reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset.

Scatter pipeline
----------------

Latency counts registers. A record accepted at edge t is in every bank's input
register after edge t+6, seven registers on every path.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - register
     - where
     - work ahead of it
   * - R1
     - top, at the gradient pins
     - port
   * - R2
     - top, elbow
     - level check, scale select, cell coordinates and fractions
   * - R3
     - top, elbow
     - hash products for both values of ``X>>1``, ``Y>>1`` and ``Z>>1``
   * - R4
     - top, elbow
     - hash, corner to bank steering, eight bus words
   * - R5
     - top, elbow edge toward each arm
     - launch
   * - R6
     - station at mid-arm, or a delay register for the near banks
     - wire
   * - R7
     - bank input register
     - wire

In the south arm the station of h2 is the slot 2 register inside h0, and that
of h3 is the slot 2 register inside h1. The buses of h1, h2 and h3 pass through
the nearer banks on the feedthrough slots. In the west arm the buses run in the
spine channel and over the banks on M7, with top-level stations for v2 and v3
in the channel. Every bank has the same count in both directions, so the eight
corner updates of a record and the eight halves of a drain beat stay aligned
without handshakes.

Far-bank segments
~~~~~~~~~~~~~~~~~

The longest wires sit between R5, R6 and R7 of the far banks. With a bank of
W by H and channels of c, the h2 bus runs from R5 at the elbow's east edge to
the middle of h0 (W/2, about 82 um) and on to the west edge of h2
(W/2 + c + W + c, about 270 um). The h3 bus runs from R5 to the middle of h1
(W + c + W/2, about 258 um) and on to h3 (about 270 um). A buffered segment of
270 um on M5 and M6 costs in the order of 150 ps at the slow corner, against
about 1,000 ps left of the period after clock-to-output, setup, uncertainty and
derates, so the segments have room for the clock skew between the elbow and
the arm ends.

Bank pipeline
-------------

Each bank takes one update a cycle. The weight takes three cycles and the two products two more, a
pre-adder sums the products of two updates one cycle apart, and the entry is
read at edge e+7 (e being the edge that loads the input register) so that its
data is registered just before the two-stage accumulate adder. The write is at
edge e+11, one cycle after the adder's result register, so the window between
read and write covers four updates. Updates that hit an entry between its read and its write are
forwarded: one cycle apart through the pre-adder, two cycles apart from the
adder's own result, and further from a table of the last writes, one row for
each remaining cycle of the window. Address compares are done a stage early,
so the loop holds only a registered select and the adder.

Drain and FIFO
--------------

The SRAM read of a drain pair's word at edge t puts the entry on
``m_axis_tdata`` after edge t+6: the bank's read register, its drain output
register, a station or delay register, the collection register at the elbow,
the FIFO write and the FIFO's output register. The top starts a pair only when
two FIFO places are free. The FIFO must hold every beat that is in flight
when ``m_axis_tready`` falls. An operation issued at edge s is taken from the
FIFO at s+12, so at full rate six pairs (12 places) are still on their way
when the next pair is decided, and that pair needs two more. The FIFO has 13
rows and its output register, 14 places, and with ``m_axis_tready`` high it
gives one beat every cycle.

Floorplan
---------

The bank outline comes from a starting utilization of 53% (macros and cells)
at about 2:1. Sixteen macros of 8.36 by 33.6 um take 4,494 um2, and the first
full synthesis gave 15,209 cells of 1,723 um2, so the core needs
(4,494 + 1,723) / 0.53 = 11,730 um2. A strict 2:1 outline of 153 by 77 um
would leave a central band of about 9 um between the two macro rows, under the
10 um that the pipeline needs, so the floorplan script keeps 53% and rounds the
height up to whole rows. The result is 153.1 by 77.8 um (aspect 1.97) with a
band of 10.6 um and logic columns of about 20 um between the facing pairs.
The plan's first estimate of 164 by 82 um assumed about 21,000 cells.

``ENTRIES`` stays at 4,096. The other sizes give 14,669 cells and 8 macros
(2,048 entries) and 16,355 cells and 32 macros (8,192), and 4,096 is the one
nearest the planned 16 macros and about 21,000 cells (runs/bank-entries.rst).

The elbow is the lower left corner, [0, W+c] by [0, H+c], and holds the top's
logic. The south arm runs right from it with ``u_bank_h0`` to ``u_bank_h3`` in
one row, all R0. The west arm runs up with ``u_bank_v0`` to ``u_bank_v3``
stacked, all MY. Each arm has a spine channel of at most 12 um along its inner
edge. The bounding box is 5W+4c by 5H+4c, about 868 by 458 um with the
estimate. The built floorplan has c = 8.64 um between banks and a west spine
of 11.99 um, which carries all four buses of the west arm into the elbow, and
comes to 807.5 by 423.4 um. The notch, x above W+c and y above H+c, belongs to the MLP engine's
weight memory and is blocked for cells, wires, power and pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - gradients ``s_axis_*``
     - notch's inner edge, at the inner corner
   * - drain ``m_axis_*`` and APB
     - elbow's bottom edge
   * - ``clk``, ``rst_n``, scan
     - elbow's left edge

Inside a bank the macros stand in two rows of eight along the north and south
edges. Their pins are all on one long side, on M4, so they are placed in facing
pairs (R0 and MY) with a logic column between each pair. The pipeline runs in
the central band and the columns. With eight macros or fewer the outline is too
low for two rows, so they stand in one row along the south edge.

Power
-----

The bank has rails on M1 and M2, straps on M5 and M6, and its supply pins on
M6. The top has M7 straps down to the banks and a mesh on M8 and M9, fed from
VDD and VSS bumps at a pitch of 50 um per rail over the L. The drop allowed is
3% per rail, split as 1.0% inside the bank and 2.0% in the top, because the
drops of the two levels add. Each SRAM is counted at 1.5 mW beyond its Liberty
power, which is an estimate.

Clock trees and scan
--------------------

In the bank the tree builder saw the register files behind their clock
gates and gave the 32 gates a macro tree of their own, apart from the flops.
The flow takes the gates off ``clk`` before the tree and hangs each on the
nearest leaf buffer that drives flops afterwards, so the register files are
clocked from the flops' tree. The tree is estimated on M5, where it runs,
and the SDC is read again after it, because the port budgets count from the
registers' mean clock arrival. Hold is repaired to 10 ps of margin, since
flat timing reads hold inside a block a few picoseconds worse than the block
alone.

Every flop is swapped for the scan flop of the same drive and Vt (SDFH, whose
only output is QN, so every flop inverts the chain) after the floorplan, and
the chains are stitched after global placement. The bank has one chain from
``scan_in`` to ``scan_out``, walked in strips so that its last flop sits near
``scan_out``. The top has nine. The ``clk`` flops are shared among chains 0 to
7, nearest pairs of flop and bank first, each chain taking at most a tenth
more than an eighth of them, and chain k then runs through the bank whose
number is k and leaves on ``scan_out[k]``. Chain 8 holds the ``pclk`` flops.
No chain ends on a synchronizer's first stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period and setup uncertainty
     - 1,176 ps and 35 ps, with 5% derates, and 10% on the SRAM's typical
       view
   * - hold uncertainty
     - 8 ps
   * - input delay on gradients, output delay of ``s_axis_tready``
     - 470 ps
   * - output delay on the drain, input delay of ``m_axis_tready``
     - 590 ps
   * - APB in and out
     - 4.5 ns
   * - scan shift ports
     - 3.0 ns
   * - crossings between ``clk`` and ``pclk``
     - at most 1.0 ns
   * - SLVT share
     - at most 28% of cells
   * - routing
     - banks to M6, top to M7, power on M8 and M9
