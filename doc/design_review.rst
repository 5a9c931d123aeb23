Design review
=============

The plan was read against the requirements for ordinary operation, for limits,
errors and mode changes, and for its budgets. Each row below is a case that
failed on the plan as first written, with its fix and the test or run that
covers it. Runs named ``test=NAME`` are runs of the top-level testbench
(``tb/gsu_tb.sv``), described in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Drain credits counted per entry while a bank reads a word and sends
       both entries. With one free FIFO place and an even index, two beats
       arrive for one place, entry 2k+1 of every bank is lost and the word
       is already zero.
     - high
     - Drain operations come in pairs (2k, then 2k+1 on the next cycle), and
       a pair starts only with two free FIFO places.
     - ``test=backpressure``, with ``m_axis_tready`` low at every phase of a
       pair and with odd and even free places
   * - DR-2
     - SCALE1 written while an apply is pending. The core samples live
       registers at an unrelated edge and can take a value nobody wrote, and
       ``presetn`` during a pending apply does the same.
     - high
     - CTRL.apply copies GROUP, SCALE and enable into a frozen ``pclk``
       shadow, and the core takes only the shadow.
     - ``test=apb_reset``, and the crossing model ``model/murphi/config_cdc.m``
   * - DR-3
     - ``rst_n`` alone while the APB side keeps its registers. The core's copy
       of the configuration is lost, so ``s_axis_tready`` never rises or
       records run at reset scales.
     - high
     - After a core reset the core starts unconfigured and asks for the
       shadow again. STATUS.load_pending shows the request.
     - ``test=core_reset``, with the reset at every cycle of a configuration
       transfer
   * - DR-4
     - A clear pending at ``s_axis_tlast`` is taken in the middle of the
       drain. Early beats carry data and later ones zeros, and the batch still
       ends with ``m_axis_tlast``.
     - medium
     - A clear is taken only where no drain runs and no closed batch waits
       for one. It empties the pipeline and zeroes every word with nothing
       sent.
     - ``test=clear``
   * - DR-5
     - The first APB access after ``presetn`` completes at edge 2 while the
       synchronized reset still holds the registers, so the write is
       acknowledged and lost.
     - medium
     - ``pready`` comes from a register that the synchronized reset holds low.
       The specification gives each reset's minimum length.
     - ``test=apb_reset`` and ``test=resets``
   * - DR-6
     - Every SRAM clocked every cycle. The Liberty view charges 1.345 pJ per
       edge on ``rclk`` and ``wclk``, about 4.6 mW a macro at 850 MHz, on top
       of the 1.5 mW estimate, which the IR shares were not sized for.
     - high
     - Each macro's ``rclk`` and ``wclk`` have their own clock gate, enabled a
       cycle early by that macro's read or write, with ``scan_en`` as test
       enable.
     - bank ``signoff run`` on the routed bank (runs/bank-route-01.rst):
       0.35 to 0.37 mW a macro from Liberty on the sustained workload,
       1.86 mW with the 1.5 mW estimate, 34.7 mW for the bank, and a static
       drop of 0.31%
   * - DR-7
     - With 2,048 entries the bank has eight macros and, at 53% and 2:1, an
       outline of about 136 by 68 um. Two rows of 33.6 um macros leave a
       central band under 1 um.
     - medium
     - Eight macros or fewer stand in one row along the south edge, and the
       floorplan script fails when the central band is under 10 um.
     - bank floorplan and global placement at 2,048 and 8,192 entries
   * - DR-8
     - A batch is open and the engine has stopped before ``s_axis_tlast``.
       A second CTRL.apply waits with ``pready`` low for an acknowledge that
       comes only between batches, so the CTRL.clear that would end the batch
       can never be written and the bus hangs until a reset.
     - high
     - A second apply completes with ``pslverr`` after one wait state,
       without waiting for the acknowledge, and has no effect, and STATUS
       shows the pending one. A clear has its own handshake, so a pending
       apply never holds it up.
     - ``test=apb_reset``, and the crossing model
   * - DR-9
     - After a clear in an open batch the input opens again, the engine sends
       the rest of the batch, and the remainder is drained to the optimizer
       as a complete batch.
     - high
     - After a clear in an open batch the core accepts and discards records up
       to and including the next ``s_axis_tlast``, with no drain. A core
       reset also ends this state.
     - ``test=clear``
   * - DR-10
     - A closing record whose level is outside the group is dropped at the
       level check, the batch stays open, and the next batch is added to the
       same tables. With one stream feeding four units, three of them drop
       every closing record.
     - high
     - ``s_axis_tlast`` on any accepted record closes the batch, whether the
       record was scattered or dropped, and a batch of dropped records only
       is drained as zeros.
     - ``test=dropped``
   * - DR-11
     - The west arm's MY banks and ``u_bank_h3`` stand on the die's outer
       edge with their east-edge pins on it. The top ties the unused
       feedthrough inputs there, and the bank's abstract blocks M1 to M6, so
       no route reaches them and the top's global routing overflows.
     - high
     - A strip of 2.05 um between the banks and the die's outer edges, in
       the top floorplan. The hot spot along the west arm's outer edge is
       gone from global routing.
     - top global routing (runs/top-route-01.rst, runs/top-route-02.rst)
   * - DR-12
     - The plan runs the west arm's buses over the banks on M7, but with M7
       the last routing layer the global router closes it over every bank,
       and the four buses then share the 8.64 um spine. At the spine's foot,
       where they enter the elbow, each gcell was one track short.
     - high
     - M8 joins the global router's range at no capacity, so M7 stays open
       over the banks, and the west spine takes the widest channel the grid
       allows under 12 um (11.99 um).
     - top global routing (runs/top-route-02.rst)
   * - DR-13
     - The top's grid feeds each bank's 35 mW through 1.6 um M8 and M9
       straps at 25 um and 0.544 um M7 straps. Sign-off's static analysis
       reads 5.19% of drop on VDD at ``u_bank_h3`` against 2%.
     - high
     - M7 straps every 5.4 um, M8 and M9 straps of 2 um (their widest)
       every 6.25 um, each bump feeding the straps under its pad, and vias
       on the rails beside the banks and under the notch. The estimate on a
       placed top reads 1.88% (VDD) and 1.87% (VSS). Open until sign-off
       reads the routed top.
     - top sign-off ``ir`` (runs/top-route-03.rst), ``make top-ir``
       (runs/top-grid-01.rst)
   * - DR-14
     - The elbow's bottom row has its VSS rail on the die's edge, where
       pdngen puts no via to the straps, and its 209 cells sit off the
       grid (sign-off ``grid`` and ``lvs``).
     - high
     - The top's ECO stage empties the row under a placement blockage and
       removes its rail. Removing the row itself trips the legalizer's
       fence check.
     - top sign-off ``grid`` and ``lvs`` (runs/top-route-03.rst)

The following were worked through and found sound: the look-ahead forwarding
for runs of two to four updates and gaps of one to four cycles, masked writes to
the two halves of one word, the seven scatter registers and the six of the
drain, the bank pin count against edge tracks, feedthrough capacity,
far-bank segment lengths of about 260 to 270 um on each side of the station,
the 868 by 458 um bounding box, and the IR split that adds to 3%.
