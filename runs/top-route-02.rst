Top to GDS, second pass
=======================

The run with the edge strip (top-route-01) stopped in global routing. We
read its clock-tree database in scratch sessions before changing anything,
and three causes came out, each of which the next run carried.

M7 closed over the banks
------------------------

A two-iteration probe left 27,051 overflow, and 15,952 of it lay in gcells
with no capacity at all, over the west arm's banks::

    violation type: Vertical congestion
        srcs: net:net4851
        comment: capacity:0 usage:1 overflow:1
        bbox = (96.3300, 132.8100) - (96.9000, 133.3800) on Layer -

The bank's abstract obstructs M1 to M6, so M7 should stay free over it, but
the guides held no M7 segment over ``u_bank_v0``. The global router closes a
layer over a hardened block when the block obstructs the layer below and
nothing in the routing range lies above; with ``MAX_ROUTING_LAYER = M7``
that is M7 itself. With M8 in the router's range at zero capacity, M7
counted 1,677,997 tracks instead of 699,840, and the same probe read 10,275.
``grt_pre.tcl`` sets that range, ``grt_post.tcl`` fails the run if a guide
lies on M8 (seen failing on a probe with M8 open, 1,136 guides), and
``drt_pre.tcl`` gives detailed routing M7 as its last layer again.

The bank's insertion delay
--------------------------

After the tree, 2,697 endpoints failed hold by up to 246 ps, and repair
strung 14 buffers on each bit from a bank's ``dr_out`` to the top's drain
registers. ``write_timing_model`` gave the bank's clock pin the earliest and
latest arrival of any sink inside::

    timing_type : min_clock_tree_path;   values("120.12916");
    timing_type : max_clock_tree_path;   values("383.93332");

The latest is a register file's clock behind its gate. The tree builder
balanced the pin against it, so the bank's registers came about 250 ps ahead
of the top's. The views now give both arcs the registers' mean arrival
(133.2 ps slow, 92.0 ps fast), which is also what the bank's port budgets
count from. In a scratch tree on the same placement:

.. list-table::
   :header-rows: 1

   * - insertion delay in the view
     - hold endpoints failing
     - worst hold (ps)
     - hold TNS (ns)
     - delay buffers at the root
   * - latest sink (384 ps)
     - 2,697
     - -246
     - -75.3
     - 77
   * - registers' mean (133 ps)
     - 1,747
     - -94
     - -18.0
     - 37

Buffers pushed out of the fences
--------------------------------

The FIFO's row clocks arrived 1,222 ps after the edge in the routed-trial
database, against 976 ps straight after the tree, and the corner left of
the drain fence held 1,300 BUFx2. The fences are exclusive, and the tree's
and repair's buffers join none, so legalization carried every buffer that
the tree put among the FIFO's flops out to the fence's border (HPWL +48% in
that step). Each ``detailed_placement`` now first adds an unfenced cell that
lies inside a fence to that fence (``dpl_reach.tcl``). In the next run it
took 781 cells at placement and 3,025 after the tree, and the tree step's
legalization moved cells at most 9.3 um (HPWL +1%).

Run 2: clock tree and global routing
------------------------------------

With the three fixes, the scan outputs gated by ``scan_en`` and the views of
the same routed bank:

.. list-table::
   :header-rows: 1

   * - after the tree
     - top-route-01
     - run 2
   * - hold endpoints failing before repair
     - 5,008
     - 2,609
   * - hold buffers
     - 6,421
     - 3,779
   * - setup, hold (ps, flow's estimate)
     - +4.4, +10.0
     - +5.5, +10.0

Global routing ended at 216 overflow after 30 iterations, and the flow
stopped on it::

    M6              533318         40704            7.63%             2 /  0 / 188
    Total          4948976        536760           10.85%             3 /  4 / 216
    [ERROR GRT-0116] Global routing finished with congestion.

194 of it lay in gcells with no capacity, just inside a bank's pin edge, and
21 in the foot of the west spine, where the four buses of the west arm
enter the elbow one track short in each gcell (``launch_v0`` to
``launch_v2``, capacity 30, usage 31). A probe at 15% adjustment in place of
25% left 78 (23 in the spine's foot). The same database rerun with
``-allow_congestion`` spent 14 minutes in the repair after routing and was
still rerouting incrementally after two and a half hours, when it was
stopped in favour of run 3.

Run 3: wider west spine, new bank
---------------------------------

The west spine takes the widest channel the grid allows under 12 um
(11.99 um, the die grows to 807.5 um), global routing runs at 15%, and the
hook after it stops the run on more than 50 overflow where there is
capacity or 300 in all (seen failing on run 2's report at iteration 20:
480 and 416). The bank came from its second run (runs/bank-route-01.rst),
with buffered feedthroughs and ICGx4 gates.

.. list-table::
   :header-rows: 1

   * - 
     - run 2
     - run 3
   * - hold buffers after the tree
     - 3,779
     - 4,284
   * - setup, hold after the tree (ps)
     - +5.5, +10.0
     - +28.0, +10.0
   * - global-route overflow
     - 216 (30 iterations)
     - 0 (5 minutes)
   * - global-route wirelength (um)
     - 362,380
     - 320,964
   * - hold buffers added after global routing
     - not reached
     - 1,284


Run 3: detailed routing
-----------------------

Detailed routing went from 11,318 violations after its first pass to 57 in
its fifth iteration and held there (two minutes an iteration). Most of them
are shorts at the notch's bottom edge, where the gradient pins on M5 sit on
the via stack from the rails up to an M7 VDD strap (x = 169.9 to 170.3 um,
y = 86.4 um)::

    violation type: Short
        srcs: net:VDD net:s_axis_tdata[85]
        bbox = (169.9680, 86.1330) - (169.9920, 86.1570) on Layer M5

The wider spine moved the notch's corner by 3.35 um, and the pins, placed
on every second track from the corner, now land on the strap at 170.1 um.
No route can move a pin, so the run was stopped and started again with
detailed routing capped at eight iterations
(``DETAILED_ROUTE_END_ITERATION``). The next floorplan must leave out pin
tracks under the M7 straps near the corner.

With the cap, detailed routing ended at 23 violations after eight
iterations (1 h 50 min on ten threads, 36 GB at its peak), with no antenna
violation, and the flow wrote the GDS. Of the 23, 15 are the gradient pins
on the strap's vias at x = 169.8 to 170.3 um, 5 are M3 spacing to a VSS via
in the elbow, and 3 lie at ``u_bank_v0``'s east edge. The flow's final
report reads +43.2 ps setup at the slow corner and TNS 0.

.. image:: gsu_top_final.png
