Anticline-PCE interface
=======================

The block has one ingress stream on the west edge, two output streams on
the east edge, and an APB slave with resets and scan on the south edge.
The data streams are valid-only, with no backpressure. Field formats and
arithmetic are given in the specification (Anticline-PCE specification,
sections Formats to Servo).

Ports
-----

=================  =====  =====  =========  ===================================
Port               Width  Dir    Clock      Description
=================  =====  =====  =========  ===================================
``core_clk``       1      in     -          100 MHz core clock
``core_rst_n``     1      in     async      core reset, active low
``ing_valid``      1      in     core_clk   a record is on ``ing_record``
``ing_record``     224    in     core_clk   ingress record
``dreq_valid``     1      out    core_clk   a descriptor is on ``dreq_desc``
``dreq_desc``      48     out    core_clk   Delay_Req descriptor
``res_valid``      1      out    core_clk   a result is on ``res_data``
``res_data``       160    out    core_clk   result
``pclk``           1      in     -          50 MHz APB clock
``presetn``        1      in     async      APB reset, active low
``apb_sel``        1      in     pclk       PSEL
``apb_enable``     1      in     pclk       PENABLE
``apb_write``      1      in     pclk       PWRITE
``apb_addr``       12     in     pclk       PADDR, byte address
``apb_wdata``      32     in     pclk       PWDATA
``apb_rdata``      32     out    pclk       PRDATA
``apb_ready``      1      out    pclk       PREADY
``apb_slverr``     1      out    pclk       PSLVERR
``scan_en``        1      in     -          scan shift enable, low in use
``test_mode``      1      in     -          test mode, low in use
``scan_in``        8      in     -          scan chain inputs
``scan_out``       8      out    -          scan chain outputs
=================  =====  =====  =========  ===================================

Streams
-------

A record is taken at every rising edge of ``core_clk`` at which
``ing_valid`` is high, once the core reset has ended. Latency counts from
that edge to the edge at which the output is sampled.

* A Sync of an enabled client gives ``dreq_valid`` high for one cycle,
  exactly 6 edges after its record, with the descriptor on ``dreq_desc``.
* A record that completes an exchange gives ``res_valid`` high for one
  cycle, exactly 15 edges after it, with the result on ``res_data``.
* No other record gives an output. Each output follows the order of the
  records. ``dreq_desc`` and ``res_data`` hold their last value while
  their valid is low. A core reset leaves ``dreq_desc`` and ``res_data``
  as they are.
* ``dreq_valid`` and ``res_valid`` are low during and after a core reset
  until the records that follow it reach the outputs.

Records of one client may follow each other on consecutive edges, in any
combination of kinds. Their updates apply in arrival order. The one
exception, the conversion window, is stated in the specification (section
Ordering and forwarding): a completion converts with the phase and rate
that hold 8 or more records before it, while the servo still applies every
update in order.

APB transfers
-------------

The slave follows APB3: a setup cycle with ``apb_sel`` high and
``apb_enable`` low, then access cycles with both high until
``apb_ready`` is high. ``apb_rdata`` and ``apb_slverr`` are valid in the
cycle in which ``apb_ready`` is high. Bits [1:0] of ``apb_addr`` are
ignored.

* While the core is ready (out of reset and past its sweep), a transfer
  crosses to the core domain and back. ``apb_ready`` rises no later than
  the 11th ``pclk`` edge after the edge that samples the setup cycle, at
  any record load. A TABLE_DATA read or write can wait longer, by one ``core_clk`` cycle for
  each restart request that a record consumes while it waits (section
  Restarts below), and at most by as many cycles as requests were pending
  when it began.
* While the core is in reset or in its sweep, a transfer ends with
  ``apb_slverr`` high and has no effect. The end of the sweep reaches the
  slave through a synchronizer, so a transfer decided up to three ``pclk``
  cycles after the sweep ends can still end with ``apb_slverr``.
* After ``presetn`` is released, the slave waits until its copies of the
  core state have passed their synchronizers before it decides a transfer,
  so a transfer that starts in the first cycle after the reset behaves as
  any other. The wait is given exactly below.
* A transfer to an address outside the register map, or a write to a
  read-only register, ends with ``apb_slverr`` high and has no effect.

First transfer after presetn
----------------------------

Let p1 be the first rising edge of ``pclk`` after ``presetn`` rises, and
p2, p3 and so on the edges after it. The slave decides its first transfer
at the first edge ``D`` at which it samples ``apb_sel`` high, and no
earlier than p5 with ``test_mode`` low or p3 with ``test_mode`` high. With
``test_mode`` low the reset reaches the slave two edges later, through its
synchronizer (released at p2). With ``test_mode`` high the synchronizer is
bypassed, so the slave leaves reset when ``presetn`` rises. In both cases
the slave then counts two edges while its synchronizers of the acknowledge
and of the core state fill.

At ``D`` a slave whose copy of the core state is not ready raises
``apb_ready`` and ``apb_slverr`` at once. Otherwise it raises its request,
and with ``c1`` the first rising edge of ``core_clk`` after ``D``:

* the core acknowledges at ``c4 = c1 + 3`` core cycles, or at ``c6`` for
  a TABLE_DATA read, plus one core cycle for each cycle that a table
  access waits for a clear;
* ``apb_ready`` rises at the second ``pclk`` edge after the first ``pclk``
  edge that follows the acknowledge edge (the master first samples it high
  at the next edge), and falls at that next edge.

For the specified clocks (``pclk`` at half the ``core_clk`` frequency, with
``core_clk`` edges strictly between ``pclk`` edges) and no clear waiting,
``apb_ready`` rises at ``D + 4`` for a register access or a table write
and at ``D + 5`` for a table read. A master that holds ``apb_sel`` high from
before p5 therefore sees ``apb_ready`` rise at p9 or p10 with ``test_mode``
low, and at p7 or p8 with ``test_mode`` high (the core already ready).

The same decision rule and timing hold for every transfer that starts at
an idle slave, one whose previous transfer ended (``apb_ready`` sampled
high) at ``D - 6`` or earlier, with ``D`` the first edge at which it
samples ``apb_sel`` high.

Registers
---------

All registers are 32 bits and live in the core domain. Reserved bits read
as zero. Counters wrap, and a write of any value clears a counter.

======  ===============  ====  ==========================================
Offset  Name             Type  Contents
======  ===============  ====  ==========================================
0x000   ID               RO    [31:16] 0x5043, [15:8] metal
                               revision (1), [7:0] ``RATE_WIDTH``
0x008   TABLE_INDEX      RW    [9:0] client index of the table access
0x00C   TABLE_DATA       RW    configuration word of client
                               TABLE_INDEX in ``u_cfg``. Bit 1 is
                               the restart request: a write of 1
                               sets it, a write of 0 leaves it, and
                               it reads 1 while the request is
                               pending
0x010   RX_RECORDS       RW1C  records taken
0x014   DREQ_SENT        RW1C  descriptors sent
0x018   RESULTS          RW1C  results sent
0x01C   TYPE_DROPS       RW1C  records of another message type
0x020   DISABLED_DROPS   RW1C  records for a disabled client
0x024   SEQ_DROPS        RW1C  stamps with no matching open
                               exchange
0x028   DUP_DROPS        RW1C  stamps whose flag was already set
0x02C   MISSED_INTERVAL  RW1C  Syncs that closed an exchange without t3
0x100   PROFILE0_GAIN    RW    [15:0] kp, [31:16] ki
0x104   PROFILE0_LIMIT   RW    [15:0] step threshold in ns,
                               [19:16] filter shift
0x108   PROFILE1_GAIN    RW    as profile 0, and so on to
...                            profile 7 at 0x138 and 0x13C
======  ===============  ====  ==========================================

RW1C here means that any write clears the counter. Every register resets
to zero on ``core_rst_n``.

The design is revision 1. A later change in metal advances the revision
field; a new base keeps the revision of its RTL. At ``RATE_WIDTH`` 40 the
ID reads 0x5043_0128.

Restarts
--------

A write to TABLE_DATA with bit 1 set requests a restart of client
TABLE_INDEX. The request stays pending until a record of the client
consumes it, however many writes with bit 1 set come in between, and a
write with bit 1 clear leaves it pending. A record consumes the pending
request when it is of a known message type and finds its client enabled.
Records of another type and records of a disabled client leave it pending.

* The consuming record is the first such record of the client taken at the
  write's core edge less two, or later (specification, section Ordering
  and forwarding, Restarts). From the ports, a record taken after the cycle
  in which ``apb_ready`` of the write is high consumes the request if no
  earlier one did, a record taken before the write's setup cycle does not,
  and the order is free in between.
* The consuming record and every later record of the client start from
  zero state: no exchange open, empty delay filter, zero phase, anchor and
  integrator. The Delay_Req sequence ID is not reset, so the next Sync's
  descriptor carries the ID after the client's last one. A consuming Sync
  counts no missed interval. A consuming stamp is dropped and counted in
  RX_RECORDS alone, under no drop counter. The records of the client
  after the consuming one count by the usual rules. The first result after the restart has status
  bit 156 set.
* Bit 1 of TABLE_DATA reads 1 from the write until the consuming record
  clears it, at the fourth ``core_clk`` edge after the edge that takes the
  record. A read whose setup cycle begins after the edge that takes the
  consuming record reads 0, unless a later write set the bit again. A read
  that follows the write and whose ``apb_ready`` rises before that edge
  reads 1.
* A write with bit 1 set that meets the consumption of an earlier request
  is never lost: it is consumed by a later record, or by the same record
  when it lands at or before the end of that record's S1 cycle.
* Stamps of an exchange from before the restart are dropped by the usual
  rules (specification, section Exchange), without any wait by software.

Requests that meet
------------------

================================  ===========================================
Requests                          Outcome
================================  ===========================================
Table write and a record of the   A record whose S0 cycle is the write's
same client                       core cycle, or later, uses the new word.
                                  Seen from the ports, a record taken
                                  after the cycle in which ``apb_ready``
                                  of the write is high uses the new word,
                                  one taken before the setup cycle uses
                                  the old word, and the order is free in
                                  between.
Table read and a record of the    Independent: the record only reads.
same client
Table write and the same          Independent of the write, except that
client's servo state              a pending restart request restarts the
                                  state at the consuming record.
Restart write and a record of     As in section Restarts: the first
the same client                   record of a known type for the enabled
                                  client taken at the write's core edge
                                  less two, or later, consumes it.
Two restart writes with no        One restart, at the first consuming
consuming record in between       record.
Restart write while a record      Kept: a record taken later consumes it,
consumes an earlier request       unless it landed by the end of the
                                  consuming record's S1 cycle, when that
                                  record consumes both as one restart.
Table write with bit 1 clear and  The request stays pending.
a pending request
Table access and the clear of a   The clear goes first, and the table
restart request in one core       access waits to the next cycle without
cycle                             a clear.
Profile write and a record using  The record uses the value held when it is
that profile                      in S11 (filter shift) or S12 (gains and
                                  threshold). From the ports, a record
                                  whose S12 cycle (S11 for the filter
                                  shift) begins after the cycle in which
                                  ``apb_ready`` of the write is high uses
                                  the new value, one whose S12 (S11) cycle
                                  ends before the setup cycle uses the old
                                  value, and the order is free in between.
Counter clear and a counted       The clear acts first: a counter cleared
event in the same core cycle      in the cycle of an event reads 1. From
                                  the ports, a counter read or clear acts
                                  at one ``core_clk`` edge between the
                                  start of its setup cycle and the cycle
                                  in which ``apb_ready`` is high, and the
                                  order is free for events in that span.
                                  A record counts in RX_RECORDS at the
                                  edge after the one that takes it and in
                                  a drop counter at the fourth edge after
                                  it, and a descriptor or result counts at
                                  the edge at which it is sampled.
Two records of one client on      Applied in arrival order, none lost.
consecutive edges
Core reset during a transfer      The transfer ends with ``apb_slverr``,
                                  unless its acknowledge had already
                                  crossed, when it ends normally with its
                                  data.
``presetn`` during a transfer     The core side completes an access that it
                                  had already seen (a table or register
                                  write may take effect), then returns to
                                  idle. A TABLE_DATA access that still
                                  waits for a clear when the core side
                                  sees the request fall is dropped, with
                                  no effect and no acknowledge.
================================  ===========================================

Reset and start-up
------------------

After ``core_rst_n`` rises, the core needs 2 + 1,024 ``core_clk`` cycles:
two to release its reset synchronizer, then the sweep. Records on
``ing_valid`` before the end are ignored and not counted. The first record
taken is the one at the 1,027th rising edge of ``core_clk`` after
``core_rst_n`` rises, or the 1,025th with ``test_mode`` high. Every client
is then disabled with zero state, and every register of the register map
but ID reads zero.

Either clock may stop while its own reset is held low.

To start a client, software writes TABLE_INDEX, then TABLE_DATA with the
enable bit and bit 1 set. The client's first record of a known type after
that starts from zero state. A restart is requested the same way at any
time, with no wait for records, and TABLE_DATA bit 1 shows whether it is
still pending.
