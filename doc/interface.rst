Escolar-GSU interface
=====================

Escolar-GSU takes gradient records from the MLP engine, scatters the weighted
gradients of each record's eight grid corners into eight banks, and drains the
accumulated table to the optimizer when a batch ends. This page gives what is
seen at the ports and registers of ``gsu_top`` and of the bank partition
``gsu_bank``, with every number and rule that a testbench needs. The reference
model in ``model/gsu_model.py`` follows it bit for bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``s_axis_tvalid``, ``s_axis_tdata[127:0]``, ``s_axis_tlast``
     - in
     - ``clk``
     - gradient records, AXI4-Stream
   * - ``s_axis_tready``
     - out
     - ``clk``
     - gradient records, AXI4-Stream
   * - ``m_axis_tvalid``, ``m_axis_tdata[255:0]``, ``m_axis_tlast``
     - out
     - ``clk``
     - drain beats, AXI4-Stream
   * - ``m_axis_tready``
     - in
     - ``clk``
     - drain beats, AXI4-Stream
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, synchronized inside
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB requester side
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB completer side
   * - ``scan_en``, ``scan_in[8:0]``
     - in
     - ``clk``, ``pclk``
     - scan shift, chain 8 on ``pclk``
   * - ``scan_out[8:0]``
     - out
     - ``clk``, ``pclk``
     - scan shift, driven low in the RTL until scan is inserted

Both AXI4-Stream interfaces follow the usual rule. A transfer happens at a
rising edge of ``clk`` where valid and ready are both high. ``m_axis_tvalid``
and the beat stay stable while ``m_axis_tready`` is low.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of ``s_axis_tdata``
     - field
   * - ``[27:0]``
     - x, unsigned Q0.28
   * - ``[55:28]``
     - y, unsigned Q0.28
   * - ``[83:56]``
     - z, unsigned Q0.28
   * - ``[87:84]``
     - level (0 to 15)
   * - ``[103:88]``
     - gradient 0, IEEE binary16
   * - ``[119:104]``
     - gradient 1, IEEE binary16
   * - ``[127:120]``
     - ignored

Drain beat format
~~~~~~~~~~~~~~~~~

Beat i of a drain carries entry i of every bank. Bank b's entry stands in
``m_axis_tdata[32*b+31:32*b]``, with gradient 0's sum in the lower 16 bits and
gradient 1's in the upper 16 bits. A drain always has 4,096 beats (``ENTRIES``
of them), in entry order, and the last one has ``m_axis_tlast`` set.

Scatter function
----------------

A record whose ``level[3:2]`` differs from the GROUP register is dropped. It is
counted in RECORDS and DROPPED and sends nothing to the banks. Any other record
is scattered. Its local level is ``l = level[1:0]``, and SCALE[l] gives the
level's grid size as a power of two, ``r`` from 1 to 16.

For each axis, the cell coordinate ``C0`` is the top ``r`` bits of the 28-bit
position, and the fraction ``F`` is the next 12 bits. For example, with
``r = 4`` and ``x = 0x9A5_F3C1``, ``X0 = 0x9`` and ``Fx = 0xA5F``. Because ``r``
is at most 16, the fraction never runs past bit 0.

The eight corners are ``(X0+dx, Y0+dy, Z0+dz)`` with ``dx``, ``dy`` and ``dz``
each 0 or 1. Corner ``(X, Y, Z)`` goes to bank ``b = {Z[0], Y[0], X[0]}``, so
every bank receives exactly one corner of every scattered record. For bank b
the corner offset is ``{dz, dy, dx} = b ^ {Z0[0], Y0[0], X0[0]}``.

The corner's entry in its bank is ``{l, h}``, 12 bits with ``l`` on top, where
``h`` is the low 10 bits of ``(X>>1) ^ (Y>>1)*2654435761 ^ (Z>>1)*805459861``.
Only the low 10 bits of each constant matter (433 and 917). For another
``ENTRIES`` the index has ``IDX`` bits and ``h`` the low ``IDX-2`` bits.

Weight
~~~~~~

For each axis the bank takes ``w_i = F_i`` when the corner's offset on that axis
is 1 and ``w_i = 4096 - F_i`` when it is 0, so ``w_i`` has 13 bits. The weight
is the exact 37-bit product ``w = wx*wy*wz``, which stands for ``w / 2**36``
and lies in [0, 1].

Before the multiply the weight is cut to 16 significant bits. With ``k`` the
position of the leading one of ``w``, the weight mantissa is
``m = floor(w * 2**(15-k))``, between 32,768 and 65,535, and the weight used is
``m * 2**(k-51)``. Bits below the 16th are dropped, which always rounds the
weight toward zero. A weight of exactly 1.0 (``w = 2**36``) is kept exactly.

Products
~~~~~~~~

Each gradient g is multiplied by the weight into an FP16 product with one
rounding, to nearest even, from the exact value of ``g * m * 2**(k-51)``.
Subnormal inputs and results are kept. Because the weight is at most 1.0 the
product never overflows.

.. list-table::
   :header-rows: 1

   * - gradient
     - weight
     - product
   * - NaN
     - any
     - 0x7E00
   * - infinity
     - zero
     - 0x7E00
   * - infinity
     - not zero
     - infinity of the gradient's sign
   * - finite
     - zero
     - zero of the gradient's sign
   * - finite
     - not zero
     - rounded product, sign of the gradient

Sums
~~~~

Every FP16 sum is an IEEE 754 binary16 addition rounded to nearest even, with
subnormals kept and overflow to infinity. Any NaN result is the single value
0x7E00. An exact zero sum of operands of opposite sign is +0, and (-0)+(-0) is
-0. A drained or cleared entry holds +0 (0x0000) in both halves.

Order of the sums
~~~~~~~~~~~~~~~~~

A bank takes one update per cycle. Colliding updates to one entry are summed in
an order fixed by their distance in cycles, because the accumulate adder takes
two cycles and the bank removes the one-cycle dependence by look-ahead. This can
round differently from strict arrival order, and the model reproduces it.

Number a bank's updates in arrival order, let ``c_n`` be the cycle in which
update n is in the bank's input register, ``E_n`` its entry and ``P_n`` its
product (each gradient's half is summed on its own, in the same order). The
bank computes the new value ``R_n`` and the operand ``B_n`` that the adder
starts from, and ``R_n`` is the entry's stored value afterwards.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - nearest earlier update to ``E_n``
     - ``B_n``
     - ``R_n``
   * - at ``c_n - 1`` and another at ``c_n - 2``
     - ``R(c_n - 2)``
     - ``R(c_n - 2) + (P(c_n - 1) + P_n)``
   * - at ``c_n - 1`` only
     - ``B(c_n - 1)``
     - ``B(c_n - 1) + (P(c_n - 1) + P_n)``
   * - at ``c_n - 2``
     - ``R(c_n - 2)``
     - ``R(c_n - 2) + P_n``
   * - none in the last two cycles
     - value of ``E_n`` after every earlier update
     - ``B_n + P_n``

``R(c)``, ``B(c)`` and ``P(c)`` are those of the update that was in the input
register in cycle c.

For example, four updates with products a, b, c and d to one entry holding V,
in four consecutive cycles, give ``V+a``, ``V+(a+b)``, ``(V+a)+(b+c)`` and
``(V+(a+b))+(c+d)``, and the last is stored. The same four updates two cycles
apart give ``(((V+a)+b)+c)+d``.

Both halves of one word belong to different entries. Updates to the two halves
never interact, in any order or cycle.

Counters
~~~~~~~~

RECORDS counts every accepted record, DROPPED every accepted record that
scattered nothing (a level that is not in the group, or a record discarded
after a clear). MERGES counts bank updates whose entry equals that of an update
to the same bank in one of the four cycles before it, which are the updates the
banks resolve by forwarding. DRAINS counts completed drains. All four are
32 bits wide, wrap around, and are cleared by a core reset.

Batches
-------

A batch opens with its first accepted record and closes with the first accepted
record that has ``s_axis_tlast`` set, whether that record was scattered or
dropped. A batch of dropped records only is drained as zeros.

``s_axis_tready`` is high exactly when the core is configured and enabled, no
clear, drain or zeroing runs, and no closed batch waits for its drain. Inside
an open batch it therefore stays high until the closing record or a clear, so
the cycles at which records are accepted are those at which the engine presents
them.

The closing record is accepted at edge t. ``s_axis_tready`` is low after edge
t, the scatter pipeline empties, and the drain starts. Beat 0 is on ``m_axis``
after edge t+30, whatever ``m_axis_tready`` does, and with ``m_axis_tready``
high one beat follows every cycle, so a drain takes 4,096 cycles. When
``m_axis_tready`` falls, the drain pauses without loss. Every drained word is
left at zero. ``s_axis_tready`` rises again after the last beat has been taken
and the last zero write is done, no later than 40 cycles after the last beat is
taken. DRAINS counts the drain when its last beat is taken.

Clear
~~~~~

Writing 1 to CTRL.clear discards the open batch and zeroes every entry. The core
can take a clear only in a cycle where no drain runs and no closed batch waits
for one. A clear seen during a drain, or after the closing record was accepted,
waits for the end of that drain, so a clear never cuts a drain short and the
drained batch is complete.

When the core takes the clear, ``s_axis_tready`` falls, the pipeline empties,
and every word is written to zero in ENTRIES/2 cycles (2,048 at 4,096 entries)
with nothing sent on ``m_axis``. ``s_axis_tready`` rises ENTRIES/2 + 38 cycles
after the take (2,086 at 4,096 entries). If a batch was open, the core then
discards records, which it accepts and counts as dropped, up to and including
the next record with ``s_axis_tlast``. The engine must end an aborted batch
with ``s_axis_tlast``. A clear taken while the core discards zeroes the tables
again, and the discarding goes on up to that ``s_axis_tlast``. A core reset
also ends this state. No drain follows a discarded batch.

Latencies
---------

The batch barrier counts cycles, so the latencies below are fixed and equal for
all eight banks.

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - record accepted at edge t to every bank's input register
     - after edge t+6, seven registers
   * - bank SRAM read at edge t to the entry on ``m_axis_tdata``
     - after edge t+6, with an empty FIFO and ``m_axis_tready`` high
   * - closing record accepted at edge t to beat 0
     - after edge t+30
   * - core reset released to ``s_axis_tready`` high
     - ENTRIES/2 + 22 cycles (2,070 at 4,096 entries) when a valid shadow
       exists, since it is sent during the zeroing. Otherwise
       ``s_axis_tready`` rises when the core takes the next applied shadow.

Registers
---------

The registers sit in the ``pclk`` domain. Every access takes one wait state or
more, and ``pready`` comes from a register. An address that is not listed, or a
write to a read-only register, completes with ``pslverr`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4753_0100
   * - 0x004
     - CTRL
     - RW
     - bit 0 enable (reads back), bit 1 apply and bit 2 clear (write 1, read 0)
   * - 0x008
     - STATUS
     - RO
     - see below
   * - 0x00C
     - GROUP
     - RW
     - bits [1:0], the group of four levels this unit owns
   * - 0x010 to 0x01C
     - SCALE0 to SCALE3
     - RW
     - bits [4:0], r from 1 to 16 (reset value 1)
   * - 0x020
     - RECORDS
     - RO
     - accepted records
   * - 0x024
     - DROPPED
     - RO
     - records that scattered nothing
   * - 0x028
     - MERGES
     - RO
     - bank updates resolved by forwarding
   * - 0x02C
     - DRAINS
     - RO
     - completed drains

Bits that the table does not list are ignored on write and read as 0. CTRL and
GROUP reset to 0. A write of a SCALE value outside 1 to 16, judged on the whole
32-bit word, completes with ``pslverr`` and leaves the register unchanged. A
CTRL write that sets apply snapshots the enable bit of that same write.

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - set while
   * - 0
     - configured
     - the core holds a configuration with enable 1
   * - 1
     - apply_pending
     - the configuration handshake is busy, from an apply or a resend until
       the core's acknowledge has been seen to fall
   * - 2
     - load_pending
     - the core has asked for its configuration again after a core reset
   * - 3
     - clear_pending
     - a clear has been written and not yet acknowledged by the core
   * - 4
     - batch_open
     - a batch is open
   * - 5
     - draining
     - a drain, a clear or the zeroing after a core reset runs, until the
       last beat of a drain is taken
   * - 6
     - discarding
     - a clear taken in an open batch runs, and then while the core discards
       records up to ``s_axis_tlast`` (batch_open is 0 meanwhile)

STATUS bits 0, 4, 5 and 6 and the four counters are copied from the core
through a handshake. A read shows a copy no older than 32 ``pclk`` cycles,
except around a reset. While ``rst_n`` is low and for 8 ``pclk`` cycles after
it rises, a read may show the copy from before the reset. For 8 ``pclk`` cycles
after ``presetn`` rises, these bits and counters may read 0.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to CTRL.apply copies GROUP, SCALE0 to SCALE3 and CTRL.enable into a
shadow in the ``pclk`` domain, which then stays frozen until the core
acknowledges it. The core takes it only between batches and never while it
discards an aborted batch. Later writes to GROUP or SCALE change the registers but not
the shadow. The core takes the shadow only between batches, that is with no
batch open and no drain, clear or zeroing running.

A second apply written while the configuration handshake is busy (STATUS bit 1)
completes with ``pslverr`` after one wait state and has no effect at all, so a
clear or enable in the same write is not taken. A clear is pending from its
write until the core's acknowledge is seen, and a clear written after that is a
new request. A clear has its own request and acknowledge, so a pending apply
never holds up a clear, and a clear written while another is pending completes
without error and merges with it.

A request written to CTRL reaches the core within 4 ``pclk`` and 8 ``clk``
cycles of the write's access phase. The core takes it within 4 ``clk`` cycles
of the first cycle in which it may, and STATUS bits 1 and 3 are clear within
10 ``pclk`` and 10 ``clk`` cycles of the take. After a core reset
STATUS.load_pending is set within 12 ``pclk`` cycles of the release.

Resets
------

Both resets are asynchronous at the pins. Each is taken through a two-flop
synchronizer, and every register behind it is reset synchronously, so both
clocks must run while a reset is asserted. Each reset acts at the third rising
edge of its own clock after the pin falls. A record, beat or APB access
transferred at the first three edges is lost with the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``pclk`` cycles
     - The core pipeline, banks, FIFO, counters and core configuration are
       cleared, and ``s_axis_tready`` and ``m_axis_tvalid`` stay low from
       the edge at which the reset acts. After release the banks are zeroed
       in ENTRIES/2 cycles (2,048 at 4,096 entries) and the core asks the
       ``pclk`` side for its configuration again, which STATUS.load_pending
       shows. ``s_axis_tready`` rises as given under Latencies. An open
       batch, a drain in progress and the discarding state are lost.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The registers and pending requests are cleared, the shadow is marked
       invalid (its contents are kept), and ``pready`` stays low from the edge
       at which the reset acts. The core keeps the configuration it holds and
       goes on scattering and draining. A shadow whose request reached the core
       before the reset acts may still be taken, and no other can be.
   * - both
     - 4 ``pclk`` cycles
     - The core starts unconfigured, with ``s_axis_tready`` low, until
       software writes the registers and applies them.

The minimum of 4 ``pclk`` cycles (40 ns, 34 ``clk`` cycles) covers both
synchronizers and lets each side see the other's handshake fall. An APB access
presented in the first cycle after ``presetn`` rises is held with ``pready``
low until the synchronized reset has released, and then completes normally.
No record is accepted in the first cycle after ``rst_n`` rises, because the
zeroing runs first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - updates to one entry in cycles 1 to 4 apart
     - forwarded, summed in the order given under Order of the sums
   * - updates to the two halves of one word
     - independent, each half written with its own mask
   * - SRAM read and write of one word at one edge
     - the read returns the old value of the bits not written, and the bank
       never uses the written bits of such a read
   * - drain against input
     - the input is closed during a drain, so they never meet
   * - clear against an open batch
     - the batch is discarded up to its ``s_axis_tlast``
   * - clear against a drain or a closed batch
     - the drain completes first, then the clear runs
   * - apply against an open batch
     - the shadow waits until the batch closes and its drain ends, and is
       taken before ``s_axis_tready`` rises again, so the next batch uses it
   * - apply against a record at the same edge, between batches
     - the record is accepted and opens a batch, and the shadow waits
   * - clear against a closing record at the same edge
     - the closing record is accepted, and the clear waits for the drain
   * - apply against ``rst_n``
     - the pending shadow is taken as the zeroing ends
   * - apply against ``presetn``
     - the shadow is marked invalid, and the core keeps its configuration or
       takes the shadow whose request it had already seen
   * - second apply while one is pending
     - ``pslverr``, no effect
   * - APB access during ``presetn`` and right after it
     - held with ``pready`` low, completed after release

Bank partition
--------------

``gsu_bank`` is one master placed eight times. It has one parameter,
``ENTRIES`` (4,096, and 2,048 or 8,192 where the area calls for it), and ``IDX = log2(ENTRIES)``
index bits. It holds ``ENTRIES/256`` macros of 128 words by 64 bits. Entry e
lives in word ``e>>1`` (macro ``(e>>1)/128``, row ``(e>>1)%128``), in the lower
32 bits for an even entry and the upper 32 bits for an odd one.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``
     - in
     - core clock, reset already synchronous to ``clk``
   * - ``sc_in[74+IDX-1:0]``
     - in
     - own scatter bus word
   * - ``dr_out[32:0]``
     - out
     - own drain bus word, from a register
   * - ``ft_sc_in[3*(74+IDX)-1:0]``, ``ft_sc_out``
     - in, out
     - scatter feedthrough slots 1 to 3, slot k in bits ``(k-1)*(74+IDX)`` up
   * - ``ft_dr_in[98:0]``, ``ft_dr_out[98:0]``
     - in, out
     - drain feedthrough slots 1 to 3, slot k in bits ``(k-1)*33`` up
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - one chain, ``scan_out`` driven low in the RTL

.. list-table:: Scatter bus word, IDX = 12 (86 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - valid
   * - ``[2:1]``
     - operation: 0 update, 1 drain, 2 clear
   * - ``[14:3]``
     - entry
   * - ``[17:15]``
     - corner offset ``{dz, dy, dx}``
   * - ``[29:18]``, ``[41:30]``, ``[53:42]``
     - fractions Fx, Fy, Fz
   * - ``[69:54]``, ``[85:70]``
     - gradients 0 and 1

For another IDX the fields above the entry move up by ``IDX - 12``. The drain
bus word is ``{valid, entry[31:0]}`` with valid in bit 32.

Scatter slots 1 and 3 pass straight through as buffered wires. Slot 2 passes
through one register, the station, whose valid bit is reset. Drain slots behave
alike in the opposite direction. Slot k's output feeds slot k-1 of the next
bank away from the elbow for the scatter bus, and slot k+1 of the next bank
toward the elbow for the drain bus.

Bank operations
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - operation
     - bank behaviour, with the word in the input register after edge e
   * - update
     - accumulates both products into the entry, with the SRAM write at or
       before edge e+16
   * - drain
     - always in pairs, entry 2k then 2k+1 on the next cycle. The first reads
       word k at edge e+1, the entry is in ``dr_out`` after edge e+3, and the
       second's entry follows one cycle later. Word k is written to zero
       after the read, at or before edge e+16
   * - clear
     - word ``entry>>1`` is written to zero at or before edge e+16, nothing is
       sent

Operation 3 is reserved and ignored. The top sends drains and clears only once
the last update has been written, so operations of different kinds reach a
bank at least 17 cycles apart. ``dr_out`` holds its last data while its valid
bit is low.

Each macro's ``rclk`` and ``wclk`` go through their own clock gate, enabled in
the cycle before the edge by that macro's read or write, with ``scan_en`` as
the test enable.
