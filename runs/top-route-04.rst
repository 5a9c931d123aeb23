Top rebuilt on the new grid (run 4)
===================================

The top was built again from its sources on a new build folder, with the
bank of bank-route-01 run 7 (signed off) as its views and the grid of
top-grid-01, by ``make top-final`` on eight threads. Synthesis to the
clock tree took 35 minutes.

Run 4a: every M7 strap with rail stacks
---------------------------------------

Placement and the clock tree went as in run 3 (flow estimate after the
tree +33.5 ps setup and +10.0 ps hold, 4,124 hold buffers, against +28.0
and +10.0 in run 3). Global routing left 16 overflows (M6 14, M5 2) at the
elbow's corner and the foot of the west spine, x = 150 to 170 um and
y = 80 to 110 um, and its incremental pass after the repair stopped::

    Total          5262916        509702            9.68%             1 /  1 / 16
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A rail via stack goes from M2 to each M7 strap at every rail of its net.
With the straps 2.7 um apart, their stacks take a column of M3 and M5
tracks 0.544 um wide every 2.7 um (resource reduction M3 19.4%, M5 18.1%).
The corner holds the input logic under the gradient pins, the launch
registers of both arms and the west arm's buses going up the spine, so it
has the least room to give.

Run 4b: stacks on every second strap in the elbow
-------------------------------------------------

``rail_stacks.tcl`` (called after the grid) removes the stacks of every
second M7 strap of each net in the elbow and the spine's foot, up to
y = 129.6 um, so that they stand 10.8 um apart there as on the earlier
grid. The straps themselves stay. The IR estimate on the placed top is
unchanged (``make top-ir``, VDD 1.88% at ``u_bank_v1``, VSS 1.87% at
``u_bank_h3``), since the worst nodes are the banks'.

A trial on run 4a's clock-tree database with the stacks thinned gave 1
overflow and passed the incremental route after the design repair. The run
was then started again from the grid. It repeated placement and the tree
exactly and reached global routing with the same single overflow, on M4 in
a gcell that lies inside ``u_bank_v0``'s edge at (154.47, 88.35) um, where
a net reaches the bank's pins::

    Total          5382502        492496            9.15%             1 /  0 /  1
    violation type: Horizontal congestion
        srcs: net:net4754
        comment: capacity:0 usage:1 overflow:1

The trial went on through the timing repair after global routing (21
minutes, 372 hold buffers, hold +10.0 ps) and then stopped in the
incremental route that follows it, as run 4a did::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stopped pass wrote no congestion report, so where it failed was not
read. Before the repairs, the only overflow was the one inside the bank's
edge, where the bank's obstruction leaves a gcell no horizontal capacity
and a net must still cross it to reach a pin on the edge. Run 3's short at
``u_bank_v0``'s edge, (155.10, 111.06) um, sat in the same kind of gcell.
The bank's edge pins there are M6 stubs from x = 154.950 to 155.142 um
(``ft_sc_in[1]``, ``[87]``, ``[173]``, ``sc_in[1]``, 0.128 um apart), and
the gcell boundary falls at 155.04 um, so each stub lies across two gcells,
about half of it in the one that the bank covers. A trial with the global router's grid origin moved by 0.48 um
(``-grid_origin {480 0}``, so that the stubs would fall in one gcell) gave
the same gcells and the same overflow at the same place: the router
reported the new origin but its congestion report kept the old grid. The
next run needs those pins reached another way (a pin keep-back from the
edge in the bank's abstract, or the bank placed so that its stubs fall in
a gcell that lies mostly outside it), and is judged at global routing again.

Correction (runs/top-route-05.rst): the net in that gcell, ``net4754``, has
no pin on a bank. It turns from the spine into the elbow at
``u_bank_v0``'s south-east corner, where the gcells outside the bank are
full, so the overflow was congestion at the spine's foot, not pin access.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4a
     - run 4b
   * - setup and hold after the tree, flow estimate
     - +28.0 ps, +10.0 ps
     - +33.5 ps, +10.0 ps
     - +33.5 ps, +10.0 ps
   * - global routing overflow
     - 0
     - 16, then GRT-0232 after the design repair
     - 1, then GRT-0232 after the timing repair
   * - IR estimate on the placed top, VDD and VSS
     - not run (sign-off: 5.19%, 40.2%)
     - 1.88%, 1.87%
     - 1.88%, 1.87%

Not run on run 4: detailed routing, the ECO stage, the GDS and sign-off.
The top's routed figures in the README are still run 3's.
