Test plan
=========

The top-level testbench ``tb/gsu_tb.sv`` drives ``gsu_top`` through its ports
alone. It sends the batch cases of ``tests/cases`` (generated from the
reference model) on ``s_axis``, programs the unit over APB, and compares every
one of the 4,096 beats of each drain and the four counters with the case's
expected file. A run is chosen with ``+test=NAME``. ``clk`` takes its period
from ``+period_ns`` (1.176 ns by default) and ``pclk`` runs at 10 ns with an
unrelated phase. A run passes when its last line is ``BENCH PASS``.

Each case is one batch into a zeroed table, and its records follow the gaps in
the file from the previous acceptance. Because ``s_axis_tready`` stays high
inside a batch, the acceptance cycles, and with them the order of the sums,
are the ones the model used. Counters are compared as totals since the last
core reset. After a discarded batch the merge count is not known, so MERGES
is read once and later batches are checked from there.

Checks in every run
-------------------

These hold in every run once a reset has acted, so a gate-level run from a
random start is not judged before its first reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - rule
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low once ``rst_n`` has been low
       for four ``clk`` cycles, and ``s_axis_tready`` low for 2,070 cycles
       after ``rst_n`` rises
     - Resets, core reset released to ``s_axis_tready`` high
   * - ``pready`` low once ``presetn`` has been low for four ``pclk`` cycles
       and in the first three cycles after it rises
     - Resets (DR-5)
   * - ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` held while
       ``m_axis_tready`` is low
     - AXI4-Stream rule
   * - ``s_axis_tready`` low while ``m_axis_tvalid`` is high and in the cycle
       after a closing record, and high from the first record of a batch to
       its last
     - Batches
   * - beat 0 after edge t+30 of the closing record, 4,096 cycles from the
       first beat to the last, with ``m_axis_tready`` high
     - Latencies, Batches
   * - ``s_axis_tready`` high again within 40 cycles of the last beat
     - Batches
   * - ``m_axis_tlast`` on beat 4,095 alone, and no beat where no drain is
       due
     - Drain beat format, Clear
   * - every APB access takes at least one wait state
     - Registers
   * - no X on the control outputs (four-state simulators only)
     - Resets

A watchdog ends a run that stops making progress with ``BENCH FAIL``.

Runs
----

The cycle counts are ``clk`` cycles of the run at 1.176 ns.

.. list-table::
   :header-rows: 1
   :widths: 13 59 18 10

   * - run
     - what it does
     - covers
     - cycles
   * - ``workload``
     - Applies the configuration, sends ``workload`` back to back, checks
       STATUS in the batch and in the drain, then ``workload2`` with a new
       configuration. Prints the figures below and gives the activity for
       power.
     - Scatter function, Sums, Counters, Registers
     - 16,300
   * - ``collide``
     - The ``collide`` case, whose sums differ between look-ahead and arrival
       order.
     - Order of the sums
     - 7,500
   * - ``backpressure``
     - Holds ``m_axis_tready`` low for 48 cycles to fill the FIFO, then high
       for 1 to 8 cycles, over both pair phases, then low for 1 to 3 cycles
       at both beat parities, then at random.
     - DR-1
     - 11,500
   * - ``core_reset``
     - ``rst_n`` alone in the middle of ``short_a``, with a new apply written
       during the reset, a STATUS read in the first ``pclk`` cycle after it
       and a record presented in the first ``clk`` cycle after it, then
       ``short_b`` checked. Then ``rst_n`` at every cycle of a configuration
       transfer up to the core taking it, and at every fourth cycle while
       the acknowledge returns, each followed by a checked ``short_b``.
       Last, ``presetn`` then ``rst_n``, so no shadow exists: STATUS shows
       load_pending alone until software applies.
     - DR-3, Resets
     - 325,700
   * - ``apb_reset``
     - Register reset values and ``pslverr`` cases. ``presetn`` alone in the
       middle of ``workload2`` with an apply pending and a read of ID
       presented during the reset, and the batch completes under the
       configuration the core held. The run applies again afterwards, because
       the core may still take a shadow whose request it had seen. A write in the first ``pclk`` cycle after
       ``presetn`` rises. In an open batch with the engine stopped, an apply,
       new SCALE and GROUP values, and a second apply that must fail, then a
       clear that ends the batch. ``short_b`` then checks that the applied
       values were those at apply time.
     - DR-2, DR-5, DR-8
     - 18,100
   * - ``clear``
     - A clear while ``short_a`` streams, whose remainder is discarded with
       no drain, and ``short_b`` checked clean after it. A clear from idle,
       which holds ``s_axis_tready`` low for at least 2,048 cycles. A second
       clear while a batch is discarded, after which the rest of the batch is
       still discarded. A clear written at
       seven points from three ``pclk`` cycles before the closing record to
       three after, each giving either a whole correct drain followed by the
       clear or a discarded batch. Two clears during a drain under random
       ``m_axis_tready``, where the drain stays whole and the clear follows.
     - DR-4, DR-9, Clear
     - 73,700
   * - ``dropped``
     - ``dropped_tail``, closed by a dropped record, and ``dropped_only``,
       drained as 4,096 zero beats.
     - DR-10
     - 12,000
   * - ``fp16``
     - The ``fp16`` case, then the directed ``corners`` batch described
       below.
     - Weight, Products, Sums, Order of the sums
     - 12,800
   * - ``resets``
     - Random traffic on every input from an unknown start, both resets for
       exactly 40 ns at a random time, and ``short_a`` checked. Then each
       reset alone for exactly 40 ns, each followed by an apply and a
       checked batch. Then ``presetn`` at each of the first eleven ``pclk``
       cycles of a configuration transfer, and both resets at every third,
       each followed by an apply and a checked ``short_b``.
     - Resets (DR-5)
     - 118,800
   * - ``gaps``
     - The ``gaps`` case with ``m_axis_tready`` high 60% of cycles at random.
     - Batches, Order of the sums
     - 11,000

Directed corner batch
---------------------

The ``corners`` batch is the only one that is not read from ``tests/cases``.
Its 616 records use scale 16 on every level and go back to back, and the
testbench works out their drain and MERGES itself.

Eight records, one per bank, put a weight of 17 to 31 (in units of 2**-36) on
their far corner. Such a weight is normalized from its lowest 16-bit group,
and a large gradient turns it into a subnormal product.

The other records come in pairs at grid points of weight 1.0, so that every
product equals its gradient. Each lane of a pair carries one of 19 cases, and
every case runs in both lanes of every bank. The cases are two gradients 16
or more binades apart (in both orders and with both signs), cancellation into
the subnormal range, a carry out of the significand that ends in a tie or
rounds up on the sticky bit, and 1.0 against a close neighbour of the other
sign, which leaves every power of two from 2**-11 to 2**-1. A pair sent back
to back meets in the look-ahead pair adder, and a pair whose records are
three apart (two in the last group) meets in the accumulate adder.

The expected beats come from a small reference in the testbench. It follows
the Scatter function section for entries, weights and products, and sums each
bank's updates in the order given under Order of the sums. It rounds in double
precision, which holds every product and sum of the batch exactly. The batch
uses no infinity or NaN, and no two pairs share an entry.

Figures
-------

The ``workload`` run prints ``FIGURE accumulates_per_cycle``, eight times the
scattered records accepted from record 301 to record 2,700 over the cycles
they span (``s_axis_tvalid`` is high in every one), and
``FIGURE drain_cycles``, the cycles from the first beat of the first drain to
its last with ``m_axis_tready`` high. Every run prints ``FIGURE cycles``.

Latency test
------------

``tests/latency/run.sh`` runs ``tests/latency/gsu_latency_tb.sv`` under Icarus
with the kit's clock-gate model. It probes each bank's ``sc_in`` valid bit and
input register, and the read port of its first macro. It sends four records
and checks that each reaches the input register of all eight banks after edge
t+6 of its acceptance (seven registers), and that the read of drain words 0 to
3 reaches ``m_axis_tdata`` at most six edges later, equally for every bank.
It prints both latencies for each bank and exits non-zero on any failure.

Checks after layout
-------------------

These scripts cover what the sign-off command leaves to the project. Each
writes its figures as ``FIGURE`` lines and a JSON file under ``build/``, and
exits with 0 on a pass, 1 on a miss and 2 when it cannot run.
``make signoff`` runs them all after both levels are built.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - seen failing on
   * - ``tests/fourstate/run.sh``
     - the RTL top from power-up with every register unknown: no control
       output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``pready``, ``pslverr``, ``scan_out``) is X or Z after minimum-length
       resets
     - the RTL as it was: ``m_axis_tlast`` stayed unknown until the first
       drain, and now has a reset
   * - ``tests/fourstate/run.sh --gate``
     - the same on the final top netlist with the banks' final netlists,
       for 300 ``pclk`` cycles, so that a load or port left floating by an
       ECO or touch-up edit shows
     - a top netlist with ``m_axis_tlast`` cut from its driver
       (``tests/faults/float_output.py``)
   * - ``tests/scan/run.sh bank|top``
     - traces every chain through the netlist (breaks, stray flops, scan
       enable, clocks, bank order, no chain ending on a synchronizer's first
       stage) and shifts a pattern through all chains at once in Icarus at
       gate level
     - a netlist with one link cut, two neighbouring flops swapped, or a
       ``scan_out`` gate's enable tied high (``tests/scan/mutate.py``)
   * - ``tests/flat/run.sh``
     - ``gsu_top`` with the eight banks as netlists and each bank's SPEF by
       instance path, both modes at both corners
     - a SPEF that leaves the banks' nets unannotated, a bank left unlinked
       (both exit 2)
   * - ``tests/budgets/run.sh``
     - each bank instance's actual arrival and required time at its pins
       against the bank's budgets, in all eight contexts
     - a copy of the bank's SDC with the far budgets tightened (misses at
       ``u_bank_v3``)
   * - ``tests/busplan/bus_plan.py``
     - generates ``doc/bus_plan.rst`` from the routed top and checks every
       segment of the sixteen buses against the plan
     - a bit rewired around its delay register, a station moved into the
       elbow, a missing database (``tests/busplan/selftest.sh``)
   * - ``tests/layout/figures.py bank|top``
     - SLVT share, the bank's starting utilization, the L's utilization and
       the channel widths
     - a bank moved by 6 um, tightened limits, a missing database
       (``tests/layout/selftest.sh``)

Not covered
-----------

The scan ports are held at zero. Writes of SCALE with bits above bit 4 set
are not tried, because the rule for them is not given. ``m_axis_tdata`` and
``prdata`` are not checked while their valid or ready is low.

Mutants
-------

With the default draw the testbench catches 28 of 30 mutants over all modules
and 17 of 20 in control logic (93% and 85%, bars 85% and 70%), in about six
minutes at 8 threads. The five survivors change no output that the
specification defines, for the reasons below, and stay listed here.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - place and change
     - why no test reaches it
   * - 5
     - ``gsu_lzc16.v``, bit 1 of a leading-zero count in a pair adder,
       inverted
     - it matters only when a sum's leading one is in its lowest two bits,
       which alignment rules out for a non-zero sum without a carry
   * - 16
     - ``gsu_bank_station.v``, the scatter station loses its reset
     - it reloads every cycle from a register that is reset, so it is clear
       within two cycles, far inside the shortest reset of 34 cycles
   * - 90
     - ``gsu_scatter_front.v``, the gradient register loads every cycle
     - it is read only in the cycle after a kept record, when it holds the
       same value, so only power changes
   * - 107
     - ``gsu_bank_pipeline.v``, the drain stage loses its reset
     - it flushes within 12 cycles of reset, and the zeroing overwrites its one
       stray write
   * - 109
     - ``gsu_core_control.v``, ``second`` stuck at 0 in its set
     - it is high for one cycle only, which the odd drain operation always
       ends, so the behaviour is the same

On the bank, the default draw of bank run 8 catches 29 of 30 mutants over all
modules and 19 of 20 in control logic (97% and 95%), in about three and a half
minutes at 3 threads. The two survivors change no output that the
specification defines. The draw does not keep its numbers from one run to the
next (the adder mutant was 24 in one and 25 in another), so each is named by
place and change. ``tests/mutants/run.sh`` (``make mutant-proofs``) makes the
mutated copies from ``rtl/`` in ``build/mutants`` and runs the checks in the
last column. Every proof is also run with a false assertion or without an
assumption, where it must fail. The lockstep comparison is run in full, 96
runs of about a second each. The whole run takes about four and a half
minutes at 3 threads and is not part of ``make check``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 38 32

   * - mutant
     - place and change
     - why no test reaches it
     - what is run
   * - 24 (all)
     - ``gsu_fp16_add.v`` line 160, ``~subtract_s1`` stuck at 0 in
       ``sign_s1 & ~subtract_s1``, in ``u_accumulate1``
     - The mutant turns (-0)+(-0) into +0 and changes no other sum, so it
       shows only when the adder's base operand is -0. The base is +0 for
       drains and clears and otherwise an entry's stored or forwarded value.
       The zeroing after reset writes +0 to every word, and a sum whose base
       is not -0 is never -0, because an exact zero from operands of opposite
       sign is +0 and no other sum rounds to zero. The table therefore never
       holds -0. A -0 product does reach the adder, but only as the addend.
     - In ``tests/mutants/run.sh``, SymbiYosys compares the adder with its
       mutated copy over all input pairs (bounded check, depth 4), and the
       sums differ exactly when both inputs are -0. It also proves on
       ``gsu_bank_pipeline``, with free weights and products, a 12-cycle
       reset and reads that are never -0, that ``base0``, ``base1``, ``sum0``
       and ``sum1`` are never -0 (PDR, and k-induction at depth 16). A cover
       shows a -0 addend reaching the adder in that model. The ten testbench
       runs are repeated with a monitor in every bank. In 4.86 million bank
       cycles a -0 addend comes 3,440 times, and a -0 base, read, write or
       sum never.
   * - 93 (control)
     - ``gsu_bank_pipeline.v`` line 63, ``rst_n`` stuck at 1 in the reset of
       ``clear``
     - Only ``clear`` goes on shifting in reset. The input register is
       reset, so no new clear enters, and ``clear[9]``, which requests the
       write, is low after 9 cycles of reset. The array's ``write_select`` is
       reset as well and takes the request a cycle later, so no extra write
       reaches a macro when the reset lasts 10 cycles or more. The shortest
       core reset is 34 cycles.
     - In ``tests/mutants/run.sh``, Verilator runs ``gsu_bank`` in lockstep
       with a copy that has the mutant. Both take one scatter stream of
       colliding updates, 0 to 23 clears or drains, a reset and the 2,048
       clears of the zeroing, 48 times from a random start, with seeds 1, 2
       and 3. With every reset from 10 to 40 cycles the write request differs
       in 250 cycles a run, and the macro pins and ``dr_out`` in none. With 9
       cycles the macro pins differ in 34 cycles a run, which shows that the
       comparison sees the mutant.

Coverage over all runs is 99.6% of lines and 99.6% of branches. The one branch
not reached is the ``default`` arm of the control's state machine, which no
input can reach.
