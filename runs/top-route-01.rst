Top to GDS, first pass
======================

The top was taken from synthesis to GDS on the views of the routed bank
(bank-route-01, run 4), written one corner a session from the bank's
extracted parasitics. A trial on the views of the bank's clock-tree database
ran ahead of it, and every fault it found went into the runs after it.

Trial: the floorplan's SDC and the legalizer
--------------------------------------------

The flops are swapped for scan flops after the floorplan has read the SDC.
The crossing exceptions named the old registers, so the floorplan wrote them
out empty, and the next stage stopped::

    set_max_delay -ignore_clock_latency\
        -from  1000.0000
    [ERROR STA-0560] set_false_path -from missing value.

In the flow (no ``SIGNOFF_MODE``) the SDC now bounds the same crossing paths by
their clocks. Sign-off keeps the register-by-register form.

Repair then put buffers on the long nets where the line runs, over the
banks, and detailed placement could not carry one to a channel within its
reach of about 27 um::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire5351

Every detailed placement of the top now reaches 160 um across and 80 um up.
The same trial timed the scan ports at the functional period (``scan_out[3]``
at -790 ps), so the flow now gives them the shift window of 7,000 ps.

Clock tree
----------

With the drain FIFO's 13 clock gates taken off ``clk`` for the tree, as in the
bank, the tree builder built nothing below them, and each ICGx1 drove its
257 flops directly (3.7 ns of slew, -1,864 ps of setup). The gates stay on
``clk`` at the top, and the builder gives each row its own tree.

The tree then clocked neighbouring scan flops from different gated rows, and
hold repair stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 5411 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst link was -184 ps (``u_fifo/row[12].row_data[214]/SI``). The chains
now keep the flops of each clock net together, so only the joins between
groups cross two branches, and repair after the tree may add buffers up to
40% of the cells. The same run left the reset bound at -19.7 ps: the input
delay of ``rst_n`` counted from the registers' mean arrival, which the tree's
balancing had put late, so the 1 ns bound held the tree as well as the wire.
The reset inputs now count from the clock's edge at the port.

With those fixes the clock tree and its repair completed: setup +4.4 ps and
hold +10.0 ps at the flow's estimate, after 6,421 hold buffers (5,008
endpoints had failed hold before repair). The tree builder put the eight
banks and the FIFO's 13 gates on one macro tree, and balanced the register
tree against it with 66 delay buffers at its root.

Global routing: tie cells at the die's edge
-------------------------------------------

Global routing did not converge. After 30 extra iterations it dropped a
clock net's non-default rule and began another 30, and the run was stopped.
A scratch run of the same database (two iterations) showed where::

    M2              744507        128602           17.27%             5 /  1 / 8493
    M3              919196        251722           27.39%             1 / 12 / 38680

The overflow lies along x = 0 to 20 um over the whole west arm and at
x = 780 to 800 um beside ``u_bank_h3``, with one more spot at the foot of the
west spine (x = 140 to 160, y = 80 to 120). The nets there join a TIELO cell
to a feedthrough input that the RTL ties off: ``u_bank_v3/ft_dr_in[10]``,
``u_bank_h3/ft_dr_in[16]`` and so on. Those pins sit on the bank's east edge,
which the MY banks of the west arm and ``u_bank_h3`` turn onto the die's
outer edge. The bank's abstract blocks M1 to M6 over the whole bank, so no
route can reach them. The next floorplan keeps a strip of a few microns
between the banks and the die's outer edges (DR-11).

Not run on the top in this pass: detailed routing, GDS, the sign-off run,
flat timing, the port budgets in context, the bus plan on routed data and
the scan shift simulation.

Rerun with the edge strip: stopped in detailed placement
--------------------------------------------------------

The rerun with the 2.05 um strip at the outer edges and without the bottom
row placed globally and stitched its nine chains, and then stopped in
detailed placement::

    [INFO DPL-0313] Found 0 cells in wrong regions.
    [INFO DPL-0020] Mirrored 1860 instances
    [WARNING DPL-0008] Region placement check failed (45).
    [ERROR DPL-0033] detailed placement checks failed.

The 45 cells belong to the launch, input, collection and station fences, and
those read sit in the top row of their fence. The improver found no cell in
a wrong region just before the mirroring step. The cause is not found yet. A
run with the strip and with the bottom row kept passed detailed placement
(``Found 0 cells in wrong regions``) and went on to the clock tree, so the
row removal is what trips the check. The top keeps its bottom row for now,
and with it the VSS rail on the die's edge that the grid check will show.

That run reached global routing. A scratch run of its clock-tree database
(two iterations) read 27,051 of overflow against 60,866 before the strip,
and the hot spot along the west arm's outer edge is gone::

    M2              772166        154533           20.01%             6 /  0 / 4522
    M3              950524        273825           28.81%             1 /  8 / 15939

What remains lies at the elbow's left edge (x = 0 to 20, y = 0 to 40, beside
the clock, reset and scan pins) and at the foot of the west spine next to the
gradient pins (x = 100 to 180, y = 80 to 200). The flow's own global routing
was still in its extra iterations (14 of 30) when this record was written.
