Anticline-PCE specification
===========================

The PTP client emulation engine (PCE) runs the end-to-end delay exchange of
up to 1,024 emulated PTP clients for the timing test instrument. Every
ingress record goes down one fixed pipeline on ``core_clk``, one record a
cycle, with no stall. A Sync from an enabled client produces a Delay_Req
descriptor 6 cycles later, and the record that completes an exchange
produces a result 15 cycles later. Per-client state is held in nine SRAM
macros of the IHP SG13G2 kit.

This document is the specification. What is seen at the ports and registers
is given in the interface notes (Anticline-PCE interface, all sections).
The sign-off level is ``pce`` and the top module is ``pce_top``.

Clocks, modes and resets
------------------------

=============  =========  ===============================================
Name           Period     Notes
=============  =========  ===============================================
``core_clk``   10 ns      100 MHz grade, four times the recovered 25 MHz
                          SyncE reference. Setup uncertainty 300 ps, hold
                          50 ps.
``core_clk``   8 ns       125 MHz grade, five times the reference, with
                          the same uncertainties.
``pclk``       20 ns      APB clock, asynchronous to ``core_clk``. Setup
                          uncertainty 600 ps, hold 50 ps.
=============  =========  ===============================================

One layout and one GDS serve both grades. The block is closed at 8 ns and
signed off at 8 and 10 ns, with one functional SDC that takes the period
from ``CORE_PERIOD`` (sign-off configurations ``pce`` and ``pce-125``). The
chip's port budgets keep their share of the cycle at both grades: 35% of
the period outside for the ingress inputs, 40% for the descriptor outputs
and 50% for the result outputs. The function, the latencies in cycles and
the pipeline below are the same at both grades, so the 125 MHz grade takes
125 M records/s.

We use two modes. In ``func`` both clocks run at their own periods with
``scan_en`` and ``test_mode`` low. In ``shift`` both clock pins carry the
tester's 25 MHz shift clock in one phase, with ``scan_en`` and
``test_mode`` high, so shift paths between the two trees are timed.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. ``test_mode`` bypasses the
synchronizers.

====================  ==============  ===================================
Reset                 Minimum length  What it clears
====================  ==============  ===================================
``core_rst_n``        4 ``core_clk``  Every pipeline valid bit, the
                      cycles          core side of the APB crossing, the
                                      registers of the register map. On
                                      release the 1,024-cycle sweep runs.
``presetn``           4 ``pclk``      The APB slave and the ``pclk`` side
                      cycles          of the crossing.
====================  ==============  ===================================

The core reset ends when its sweep ends, 2 + 1,024 ``core_clk`` cycles
after ``core_rst_n`` rises (two synchronizer cycles, then one cycle per
client). The minimum length of ``presetn`` lets the core side see the
request fall and lower its acknowledge (at most seven ``core_clk``
cycles, 70 ns at 100 MHz, when a table read is in flight) before the
``pclk`` side can start a new transfer. A table access that still waits
for a clear is dropped instead (section Registers, client table and
sweep), so no wait holds the core side longer.

Formats
-------

Timestamps and corrections are 64-bit scalars in units of 2^-16 ns.
Arithmetic on them is modulo 2^64 unless a width is given. Below,
``sx(x, n)`` is ``x`` modulo 2^n read as a signed n-bit number, ``>>>`` is
an arithmetic shift (rounding toward minus infinity), and ``W`` is the
rate word width, the parameter ``RATE_WIDTH`` of ``pce_top``. It is set
to 40, the legal width (24 to 40) whose synthesis comes nearest the
planned 30,000 cells. The code holds for every legal width.

Ingress record (``ing_record``, 224 bits):

=========  =====  ======================================================
Bits       Width  Field
=========  =====  ======================================================
[3:0]      4      message type
[13:4]     10     client
[29:14]    16     sequence ID
[93:30]    64     message timestamp (origin, precise origin or receive)
[157:94]   64     correction field
[221:158]  64     hardware timestamp (ingress or egress time)
[223:222]  2      reserved, ignored
=========  =====  ======================================================

Message types follow IEEE 1588: Sync 0x0, Delay_Req 0x1, Follow_Up 0x8
and Delay_Resp 0x9. A Delay_Req record is the egress timestamp report of
the client's own Delay_Req and carries t3 in its hardware timestamp. Every
other type is dropped and counted.

Client configuration word (``u_cfg``, one per client):

=======  =====  ========================================================
Bits     Width  Field
=======  =====  ========================================================
[0]      1      enable
[1]      1      restart request (section Ordering and forwarding,
                Restarts)
[5:2]    4      GbE port (0 to 15), copied to the Delay_Req descriptor
[8:6]    3      gain profile (0 to 7)
[9]      1      two-step: the client's master sends Follow_Up messages
[31:10]  22     stored and read back, no function
=======  =====  ========================================================

Servo words (``u_sv0`` holds bits [31:0], ``u_sv1`` bits [63:32]):

===========  =========  =================================================
Bits         Width      Field
===========  =========  =================================================
[W-1:0]      W          integrator, which is the rate word ``R``
[62:W]       63 - W     phase ``P``, in 2^-8 ns, wrapping
[63]         1          anchor: 0 when ``P`` holds at the exchange's t2,
                        1 when it holds at t3
===========  =========  =================================================

Delay and flag word (``u_sv2``):

=======  =====  ========================================================
Bits     Width  Field
=======  =====  ========================================================
[26:0]   27     filtered mean path delay ``F``, in 2^-4 ns (8.4 ms
                range); zero means empty
[27]     1      f1, t1 held for the open exchange
[28]     1      f2, t2 held: an exchange is open
[29]     1      f3, t3 held
[30]     1      f4, t4 held
[31]     1      bit 0 of the generation of the record that wrote
                the word
=======  =====  ========================================================

Sequence word (``u_sv3``): bits [15:0] hold the sequence ID of the client's
latest Delay_Req, bits [31:16] the sequence ID of the Sync that opened the
exchange.

Timestamp words: ``u_ts0`` to ``u_ts3`` hold T1 to T4 of the client's
latest exchange, with the corrections folded in as described below.

Delay_Req descriptor (``dreq_desc``, 48 bits): client [9:0], port [13:10],
Delay_Req sequence ID [29:14], bits [47:30] zero.

Result (``res_data``, 160 bits):

=========  =====  ======================================================
Bits       Width  Field
=========  =====  ======================================================
[9:0]      10     client
[73:10]    64     offset ``o`` from master, signed, 2^-16 ns
[113:74]   40     measured mean path delay of this exchange, signed,
                  2^-16 ns, saturated
[153:114]  40     servo frequency: the integrator after this update,
                  sign-extended
[154]      1      phase step applied
[155]      1      integrator saturated
[156]      1      delay filter loaded (it was empty)
[157]      1      measured delay clamped for the filter
[158]      1      exchange completed by its egress report
[159]      1      elapsed time saturated
=========  =====  ======================================================

Exchange
--------

A client exchange is the IEEE 1588 end-to-end delay request-response
mechanism seen from the slave. The engine holds one open exchange per
client.

* A Sync always opens a new exchange. It stores T2, sets f2 and clears f3
  and f4. In a two-step client (configuration bit 9 set) it clears f1;
  otherwise it also stores T1 and sets f1. It records its sequence ID in
  the sequence word, increments the Delay_Req sequence ID, and emits a
  Delay_Req descriptor with the new ID.
* A Follow_Up is accepted when f2 is set, f1 is clear, and its sequence ID
  equals the Sync's. It stores T1 and sets f1.
* A Delay_Req egress report is accepted when f2 is set, f3 is clear, and
  its sequence ID equals the latest Delay_Req's. It stores T3 and sets f3.
* A Delay_Resp is accepted when f2 is set, f4 is clear, and its sequence
  ID equals the latest Delay_Req's. It stores T4 and sets f4.

A record that sets the last of f1 to f4 completes the exchange and
produces a result. A Sync never completes one. Drops are decided in this
order, and each record counts once at most:

1. A record of another message type is a type drop, whatever its client.
2. A record for a disabled client is a disabled drop and changes no state.
3. A stamp that consumes a restart request (section Ordering and
   forwarding, Restarts) is dropped, because it starts from zero state
   with no exchange open. It counts under no drop counter.
4. A stamp that arrives with no exchange open (f2 clear) is a sequence
   drop.
5. A stamp whose flag is already set (a duplicate, a Follow_Up to a
   one-step Sync, or any stamp to a completed exchange) is a duplicate.
6. A stamp whose sequence ID does not match is a sequence drop.

A restart by itself never counts as a sequence drop. The ID register
reads metal revision 1 in bits [15:8] (Anticline-PCE interface, section
Registers).

A restart clears the flags and the Sync's sequence ID but not the
Delay_Req sequence ID, which only the sweep sets to zero. A stamp from
before a restart that consumes it is dropped by rule 3. Any later one
finds no exchange open (a sequence drop), or an exchange whose Delay_Req
carries a later ID (a duplicate if its flag is already set, otherwise a
sequence drop). It can match only an exchange whose Delay_Req carries its
own ID, and the ID returns only after 65,536 Delay_Reqs of the client, as
it does without a restart.

The corrections are folded in when a stamp is stored:

=============================  ========================================
Record                         Stored
=============================  ========================================
Sync, two-step client          T2 = hardware timestamp - correction
Sync, one-step client          T2 = hardware timestamp,
                               T1 = message timestamp + correction
Follow_Up                      T1 = message timestamp + correction
Delay_Req egress report        T3 = hardware timestamp
Delay_Resp                     T4 = message timestamp - correction
=============================  ========================================

Virtual clock
-------------

A client's time at hardware time ``h`` is

``C(h) = h + (P << 8) + (h - A) * R * 2^-(W+11)``

where ``A`` is the anchor (T2 or T3 of the client's exchange, as the
anchor bit says) and ``R`` is the signed rate word. The rate word spans
plus or minus 2^-12 (244 ppm) at any width. The phase is known modulo
2^(63-W) units of 2^-8 ns, which is plus or minus 4.2 ms at ``W`` = 32,
16 us at 40 and 1.07 s at 24. Offsets are computed in the same modulus, so
a wrap of the phase cancels. A client therefore locks to the master modulo
the phase range, and its acquisition range is the whole phase range,
reached by a phase step.

Elapsed time and the rate product. Between two hardware stamps ``a`` and
``b``, the elapsed time is taken in 2^-4 ns units and saturated to 48
signed bits, which covers 2.4 hours either way:

``E(a, b) = sat48(sx(b - a, 64) >>> 12)``

A saturation sets result status bit 159 (on a completion) and is otherwise
silent. The product ``D = E * R`` is exact (48 + W bits, in units of
2^-(W+15) ns). It is used as ``D16 = D >>> (W - 1)`` in 2^-16 ns and as
``D8 = D >>> (W + 7)`` in 2^-8 ns.

Each record computes one product, always between the exchange's two
hardware stamps:

===========================  =============================================
Record                       Product
===========================  =============================================
Sync                         ``E(T3 previous, T2 new)``, used when the
                             exchange that it closes holds t3
Delay_Req egress report      ``E(T2, T3)``
Completion by Follow_Up or   ``E(T2, T3)``
Delay_Resp
===========================  =============================================

Phase advance. The phase follows the anchor.

* A Sync whose closing exchange holds t3 (f3 set) advances the phase by
  ``D8`` and sets the anchor to t2. A Sync whose closing exchange is open
  without t3 (f2 set, f3 clear) sets the anchor to t2 without advancing,
  because the t2 that it would need is the word that it overwrites. This
  event is counted as a missed interval, and the servo absorbs the missed
  interval at the next result. A Sync with no exchange open sets the
  anchor to t2 and counts nothing.
* An accepted egress report advances the phase by ``D8`` and sets the
  anchor to t3. If it also completes the exchange, the servo correction is
  applied in the same update.

Conversion. A completion converts T2 and T3 with its snapshot of phase
``Pc``, anchor ``Ac`` and rate ``Rc`` (see the ordering section), and
``D16`` from ``E(T2, T3)`` and ``Rc``:

* master-to-slave difference, modulo the phase range:
  ``MS = T2 - T1 + (Pc << 8) - (Ac ? D16 : 0)``, taken modulo 2^(71-W);
* mean path delay, which does not depend on the phase or anchor:
  ``M16 = sx(T2 - T3 + T4 - T1 - D16, 64) >>> 1``.

The result's delay field is ``M16`` saturated to 40 signed bits.

Sync correction term. A two-step Sync's correction is folded into T2, and
T2 is also the time base of the conversion, so the correction is scaled by
the rate word. Against IEEE 1588 clause 11.3, which does not scale it, the
offset and mean path delay each differ by at most
``|correction| * |R| * 2^-(W+12)``: 0.05 ns for 10 us of correction at
10 ppm, 0.6 ns for 5 us at the full 244 ppm. The reference model computes
the same term.

Delay filter
------------

The filter runs once per completion, on ``M4 = clamp(M16 >>> 12, 0,
2^27 - 1)`` in 2^-4 ns. Status bit 157 is set when the clamp acts. With
``F`` the filter value (after forwarding) and ``s`` the profile's filter
shift:

* if ``F`` is zero, ``F' = M4`` and status bit 156 is set;
* otherwise ``F' = F + ((M4 - F) >>> s)``.

``F'`` stays within 27 bits because it lies between ``F`` and ``M4``.

Servo
-----

The servo offset is the master-to-slave difference less the filtered delay,
in the phase modulus:

``o = sx(MS - (F' << 12), 71 - W)``, in 2^-16 ns.

The result's offset field is ``o`` sign-extended to 64 bits. Each of the
eight gain profiles holds a proportional gain ``kp`` and an integral gain
``ki`` (unsigned 16 bits each), a step threshold ``thr`` in ns (unsigned
16 bits) and a filter shift ``s`` (4 bits). With ``P`` and ``I`` the phase
and integrator after forwarding and any phase advance of the same record:

* If ``|o| > thr << 16``, the phase is stepped:
  ``P' = P - (o >>> 8)``, ``I' = I``, and status bit 154 is set.
* Otherwise ``P' = P - ((o * kp) >>> 24)`` and
  ``I' = sat(I - ((o * ki) >>> (48 - W)))``, where ``sat`` limits to
  W signed bits and sets status bit 155 when it acts.

``P'`` is taken modulo 2^(63-W). A step leaves the integrator as it is,
so a client whose drift over one Sync interval exceeds the threshold steps
at every result and never acquires frequency. A client acquires frequency
only while its drift over one interval stays below the threshold and well
inside the phase range. With ``ki`` moving the rate by a tenth of the
offset per interval, the largest threshold (65,535 ns) and a filter shift
of 3, the reference model gives these limits over every first offset
(Reference model, section Acquisition limits):

* At ``W`` up to 37, 244 ppm is acquired at intervals up to about 268 ms
  with ``kp`` = 0.9 (the word 0xE666), 257 ms with 0.5 (0x8000) and
  245 ms with 0.1 (0x199A).
* At ``W`` = 40 the phase range (plus or minus 16.4 us) governs and no
  step occurs. The drift over one interval must stay below about 10 us
  with ``kp`` = 0.5 (4.6 us with 0.1, 14.7 us with 0.9), which is 79 ppm
  at 125 ms and 9.9 ppm at 1 s, so 244 ppm is acquired at intervals up to
  about 41 ms (19 ms with 0.1, 60 ms with 0.9). A client beyond the limit
  is not assured to acquire: it can settle off frequency by a whole phase
  range per interval while it reports small offsets, or keep swinging
  between large offsets of opposite sign.
* At ``W`` = 38 and 39 the limits of ``W`` = 40 scale by 2^(40 - W).

The result's frequency field is ``I'``
sign-extended to 40 bits. Changing the rate word changes the client's time
by ``(h - A) * dR`` for hardware times after the anchor, a fraction of a
picosecond for a typical interval and update.

Pipeline
--------

Stage Sk is the register loaded k edges after the input register S0, and
the work listed for Sk is the logic whose result is loaded into Sk. A
memory cycle at Sk is the access edge that loads Sk. A valid bit shifts
beside each stage's data, and each stage's data registers are clock-gated
by that valid. An output driven from Sk is sampled at the port k + 1 edges
after its record.

=======  =================================================================
Stage    Work
=======  =================================================================
S0       input register, type decode; ``ing_valid`` is ignored until the
         sweep ends
S1       read cycle of ``u_cfg`` (port A) and ``u_sv0`` to ``u_sv3``
         (port A), addressed by S0's client
S2       read data captured beside the macros
S3       sequence matcher: restart decision, generation, forwarding,
         flag update, completion decision, timestamp addresses and write
         data
S4       timestamp RAM cycle; ``u_sv3`` written through port B; restart
         request cleared in ``u_cfg`` through port B; descriptor formed
S5       descriptor output register (latency 6); timestamp read data
         captured
S6       elapsed time; rate and phase snapshot taken
S7, S8   rate product
S9, S10  master-to-slave difference and mean path delay
S11      delay filter update (one cycle, with forwarding)
S12      servo offset, proportional and integral products
S13      phase and integrator update (one cycle, with forwarding)
S14      result output register (latency 15); ``u_sv0`` to ``u_sv2``
         written through port B
=======  =================================================================

The stage numbers of the two outputs, the one-cycle updates and the read
and write stages of each word are fixed. Work between them may move.

Every record passes every stage. A record that is dropped keeps its valid
bit but no longer changes state or produces an output. Latency is thus
tracked as in the pipelined units of P. Jedlicka, "VHDL-based
implementation of NTT on FPGA", section 4.1: a valid bit travels through a
shift register as long as the unit's latency, and a stream at full rate
needs no backpressure.

SRAM timing. Read data comes 7.3 to 7.6 ns after the clock at the slow
corner, so every read is captured by a register beside the macro pins,
with no logic ahead of it.

Ordering and forwarding
-----------------------

Every per-client word has one read stage (S1) and one write stage (S4 for
the sequence word, S14 for the others), the same for every record. Fields
are updated at different stages: the sequence word, flags and generation
at S3, the filtered delay at S11, and the phase, anchor and integrator at
S13. Forwarding therefore works per field. For a field with update stage
U and write stage V:

* From S0 to S(U-1), a record replaces its copy of the field with whatever
  port B writes for the same client in that cycle. This also covers the
  cycle in which port A reads the word that port B writes, whose read data
  the macro leaves undefined.
* At S(U), it takes instead the field's value from the nearest older
  record of the same client in S(U+1) to S(V), if there is one.

Configuration. ``u_cfg`` is read at S1 and written through port B by the
sweep, by table writes and by the clears of restart requests. A record uses
the configuration word as it stands after its S1 edge. A port B write that
lands on that edge reaches it through the write-through output of port B,
because the read data of port A is then undefined. Later writes change only
the record's copy of the restart request.

Restarts. Bit 1 of the configuration word is the client's restart
request. A table write with bit 1 set sets it, and a table write with bit 1
clear leaves it as it is, because port B writes bit 1 only under the bit
mask. Any number of such writes before the request is consumed make one
restart. The request is consumed by a *taking record*: a record of a known
message type whose client is enabled in the configuration that it uses.
Records of
another type and records of a disabled client never consume a request, and
it stays pending for a later record.

A request set by the port B write at edge ``x`` is consumed by the first
taking record of the client that is taken at edge ``x - 2`` or later, that
is, whose S1 cycle ends at ``x`` or later. The record decides at S3 and
clears bit 1 through port B at its S4 edge (``x + 2`` at the earliest). A
set that lands at the record's S3 edge is newer than the request being
consumed, so the clear is then left out and the request stays set for the
next taking record. No table write can land at the S4 edge itself, because
the clear has port B in that cycle. A request written while an older one is
being consumed is therefore never lost, and each request is consumed once.

To decide, a record takes bit 1 as read at S1, applies the port B writes of
its client that land at its S1 and S2 edges (a set, a clear, or a write
that leaves bit 1), and uses zero when the record one ahead of it, of the
same client, clears the bit at the record's own S3 edge.

The consuming record and every later record of the client start from zero
state. The consuming record uses zero in place of the flags, the Sync's
sequence ID, the filtered delay, the phase, the anchor and the integrator.
It keeps the Delay_Req sequence ID (section Exchange). A consuming Sync
opens an exchange with no advance and no missed interval. A consuming stamp
is dropped and still writes the zero state. It is counted in RX_RECORDS
alone (section Exchange, rule 3). The
records after it count by the usual rules.

Generation. Every record carries a two-bit generation, which keeps
write-backs and forwarded values from before a restart out of the records
after it. At S3 a record takes the generation of the nearest older record
of its client in S3 to S13 that writes state, or bit 31 of ``u_sv2`` as
read if there is none, and a consuming record adds one. Every copy of a
field carries the generation of the record that wrote it. From S4 on, a
record takes a port B write or a forwarded field only from the same
generation, and uses zero otherwise. At S3 the flags and the sequence word
come from the nearest older writer or from the memory and are always
current. The servo fields as read (phase, anchor, integrator and filter)
are replaced by zero when a consuming record of the same client is in S3 to
S12, because they were written before that restart.

Two bits are enough. A record compares generations only with records that
were in S3 to S13 when it left S2, which span 10 cycles of decisions.
Successive consumptions in that span each need a table write between them,
and two table writes are at least 7 ``core_clk`` cycles apart (the
request and acknowledge cross four synchronizer stages and pass IDLE, EXEC
and ACKED in between). So at most three consumptions lie between a record
and any record that it compares with, and their generations differ by at
most three. With one bit, two consumptions a few cycles apart let a record
after the second take the write-back of a record from before the first.

Conversion window. A record takes its conversion snapshot (phase, anchor
and rate) as its copy stands when it leaves S6. That copy holds every
update written by a record 8 or more cycles older. Updates by records 1 to
7 cycles older are not in it, although they are in the phase and
integrator that the record itself updates at S13. The phase advance and
the conversion of one record both use this snapshot's rate. The anchor bit
travels with the phase, so a completion converts from the anchor that its
snapshot holds, even when the egress report that moves the anchor is still
in the pipeline.

The snapshot is exact when the exchange's own Sync is 8 or more cycles
older than the completing record. In traffic it always is, because the
egress report follows the descriptor, which leaves 6 cycles after the Sync,
and a Delay_Req frame takes far longer than 2 cycles to send. Closer
records are still defined by the rule above: the snapshot then holds the
previous exchange's phase and anchor.

With these rules the phase, integrator and filter updates of one client
apply in arrival order and none is lost, including back to back.

Registers, client table and sweep
---------------------------------

The APB slave runs on ``pclk``. It passes each transfer to the core domain
by a four-phase request and acknowledge, each level through a two-stage
synchronizer, with address, write data and read data held stable while
they cross. The held registers have no reset. Registers, the client table
access and the counters are in the core domain. Software starts or
restarts a client by writing its configuration word with bit 1 set.

Port B of ``u_cfg`` serves, in this order of priority, the sweep, the clear
of a restart request at the S4 edge of a consuming record, and the table
access of a transfer. Every port B access is a write-through, so the port's
read data always shows the word after the access. A table write writes
every bit except bit 1 and writes bit 1 only when it is set. A clear writes
bit 1 alone, as zero. A table access waits in EXEC until a cycle in which
no record clears a request. While it waits no new request can be written,
so the wait is at most one cycle for each request pending when it began.

After ``core_rst_n`` is released, the sweep writes every ``u_cfg`` word as
zero (disabled) and every servo, delay and sequence word as zero, through
port B, one client a cycle. Until the sweep ends, ``ing_valid`` is ignored
and APB transfers end with ``apb_slverr``. A core reset therefore disables
every client, and neither power-up contents nor exchanges split by a reset
can reach an output. SRAM contents do not survive a core reset. The
timestamp words are not cleared, because the flags guard them.

A reset of one domain alone:

* With ``core_rst_n`` asserted, ``ing_valid`` is ignored, no output
  valid is asserted, and APB transfers end with ``apb_slverr``.
* With ``presetn`` asserted, the core side sees the request fall and
  returns to idle. A table access still waiting for a clear is dropped
  there, with no effect.
* A transfer in flight can still complete, with its data, up to three
  cycles of the other clock after the other side's reset is asserted: two
  synchronizer stages and the cycle in which the core side copies the
  held request.

Memory enables and clock gates
------------------------------

Every memory port and every clock gate is enabled only in the cycles in
which a record or an access uses it. The registers, memory words and
arithmetic that a record needs depend on what it does at S3:

* every record needs its control bits, its copy of the servo words and
  their forwarding, through S14, so the stage gates of these follow the
  valid bit;
* a record that *converts* needs the stamps of its exchange and the rate
  product (S5 to S8): a Sync whose closed exchange holds t3, an accepted
  egress report, and a record that completes an exchange (section Virtual
  clock);
* only a record that *completes* an exchange needs the master-to-slave
  difference, the mean path delay, the filter input, the servo offset and
  its gain products, and the result fields (S9 to S14).

The tables give, for each, the signal
that a checker can probe (module instance and signal, below ``pce_top``)
and the cycles in which it is high, in functional mode (``scan_en`` low).
The macro's enable pin and the enable of the clock gate in front of the
port are the same signal in every wrapper (``men``, ``a_men`` or ``b_men``
of the wrapper instance). A cycle "of Sk" below is a cycle in which stage
Sk holds a valid record, whose access edge ends that cycle. Every record
taken after the sweep holds a valid bit in every stage, dropped or not.
These rules hold in the RTL as written.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Memory port
     - Enable
     - High exactly in
   * - ``u_cfg`` A, ``u_sv0`` to ``u_sv3`` A
     - ``u_ingress.rd_men``
     - the S0 cycle of a record of a known message type (Sync, Delay_Req,
       Follow_Up, Delay_Resp), enabled client or not
   * - ``u_cfg`` B
     - ``u_regs.cfg_b_men``
     - every cycle from the assertion of ``core_rst_n`` to the end of the
       sweep, the S3 cycle of a record that clears a restart request, and
       the EXEC cycle in which a TABLE_DATA read or write is
       carried out
   * - ``u_sv0`` B, ``u_sv1`` B
     - ``u_servo.sv_b_men[0]``, ``u_servo.sv_b_men[1]``
     - every cycle from the assertion of ``core_rst_n`` to the end of the
       sweep, and the S13 cycle of a record of a known type for an enabled
       client that is a Sync, an accepted egress report, a completion or a
       record that consumes a restart request
   * - ``u_sv2`` B
     - ``u_servo.sv_b_men[2]``
     - every cycle from the assertion of ``core_rst_n`` to the end of the
       sweep, and the S13 cycle of a record of a known type for an enabled
       client
   * - ``u_sv3`` B
     - ``u_matcher.sv3_b_men``
     - every cycle from the assertion of ``core_rst_n`` to the end of the
       sweep, and the S3 cycle of a Sync of an enabled client or of a
       record that consumes a restart request
   * - ``u_ts0`` to ``u_ts3``
     - ``u_tstore.ts_men[0]`` to ``ts_men[3]``
     - the S3 cycle of a record that stores the word (section Exchange), of
       a record that completes an exchange, and in addition for ``u_ts1``
       (T2) of an accepted egress report and for ``u_ts2`` (T3) of a Sync
       of an enabled client whose closed exchange holds t3

A timestamp macro writes the words that the record stores
(``u_tstore.ts_wen``) and reads the others that it enables. The read data
stays on the macro's output until its next read. A record that does not
complete keeps the servo words and the sequence word as they are, except
as listed above, so their write-back is left out of the macro and still
drives the forwarding buses. The servo macros never read through port B.

Every clock gate is a ``pce_clock_gate`` instance. The valid bits, the
sweep, the request synchronizer and the register control run on gates that
are always enabled, so that every ``core_clk`` sink sits behind a gate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Clock gate
     - Enable high exactly in
   * - ``u_core_rst_gate``, ``u_regs.u_free_gate``, and ``u_valid_gate`` of
       ``u_ingress``, ``u_matcher``, ``u_vclock``, ``u_delay``, ``u_servo``
       and ``u_result``
     - every cycle (tied high)
   * - ``u_ingress.u_s0_gate``
     - a cycle that ends with an edge at which a record is taken
       (``ing_valid`` high, sweep over)
   * - ``u_ingress.u_s1_gate``, ``u_matcher.u_s1_gate``
     - the S0 cycle of a record
   * - ``u_ingress.u_s2_gate``, ``u_matcher.u_s2_gate``
     - the S1 cycle of a record
   * - ``u_matcher.u_s3_gate``, ``u_tstore.u_s3_gate``
     - the S2 cycle of a record
   * - ``u_matcher.u_s4_gate``, ``u_tstore.u_s4_gate``
     - the S3 cycle of a record
   * - ``u_matcher.u_s5_gate``
     - the S4 cycle of a record
   * - ``u_tstore.u_s5_gate``
     - the S4 cycle of a record that converts
   * - ``u_matcher.u_desc_gate``
     - the S4 cycle of a Sync of an enabled client
   * - ``u_vclock.u_s6_gate`` to ``u_s8_gate``, ``u_delay.u_s9_gate`` to
       ``u_s11_gate``, ``u_servo.u_s12_gate`` and ``u_s13_gate``
     - for the gate of stage Sk, the S(k-1) cycle of a record
   * - ``u_vclock.u_s6_math_gate`` to ``u_s8_math_gate``
     - for the gate of stage Sk, the S(k-1) cycle of a record that converts
   * - ``u_delay.u_s9_math_gate`` to ``u_s11_math_gate``,
       ``u_servo.u_s12_math_gate`` and ``u_s13_math_gate``
     - for the gate of stage Sk, the S(k-1) cycle of a record that
       completes an exchange
   * - ``u_result.u_s14_gate``
     - the S13 cycle of a record that completes an exchange
   * - ``u_regs.u_cmd_gate``
     - the IDLE cycle in which the synchronized request is seen
   * - ``u_regs.u_index_gate``
     - the EXEC cycle of a TABLE_INDEX write that is carried out
   * - ``u_regs.u_capture_gate``
     - the TABLE_READ cycle
   * - ``u_regs.u_resp_gate``
     - the last EXEC cycle of a transfer that is not a table read, and the
       TABLE_RESP cycle
   * - ``u_regs.gen_counter[i].u_gate``
     - a cycle in which counter ``i`` counts an event or is cleared
       (``events[i] | counter_clear[i]``)
   * - ``u_regs.gen_profile[p].u_gain_gate`` and ``u_limit_gate``
     - the EXEC cycle of a write to that profile register that is carried
       out
   * - ``u_cfg``, ``u_sv0`` to ``u_sv3`` (``u_a_gate``, ``u_b_gate``) and
       ``u_ts0`` to ``u_ts3`` (``u_gate``)
     - the enable of the port (table above)

The S5 capture gate (``u_tstore.u_s5_gate``) takes no term for the
timestamp access (``u_matcher.ts_access``, the S3 cycle of a Sync of an
enabled client or of an accepted stamp), because every record that
converts makes that access. A Sync converts only when its client is
enabled and its closed exchange holds t3, an egress report only when it is
accepted, and a completion is always an accepted stamp. The kind, advance
and complete bits of S3 and S4 come from one decision and are loaded
together, so once a record has loaded them they keep these relations: the
egress bit implies the advance bit, the advance bit implies the Sync or
the egress bit, and the complete bit implies an accepted stamp. Until a
record first loads them, the S4 valid bit, which a core reset clears,
holds the gate off. The timestamp read enables (``u_matcher.ts_read``) are
therefore nonzero for exactly the records that convert, and a capture
enable taken from them needs no access term either.

The gain products of S12 have no register in front of them. They take
their gains through the profile select, one bit for each of the eight
profiles, which the S11 gate loads with every record. The select is held
to the rule below, so that the products see a profile's gains only for a
completion and see zero for every other record:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Select
     - Signal
     - Value
   * - gain profile of the S12 products
     - ``u_servo.s11_profile``
     - loaded at the S11 edge of every record (the edge that ends its S10
       cycle): bit p alone for a record that completes an exchange under
       profile p (configuration bits [8:6] as the record uses them), zero
       for any other record. It keeps its value at every other edge.

A register behind a qualified gate holds the value of the last record
that loaded it, which may be many records older. No other record uses it:

* the stamps captured at S5, the elapsed time, the rate and the product
  of S6 to S8 feed only the phase advance, which S9 zeroes unless the
  record's own advance bit is set, and the conversion of a completion;
* the difference, path delay and status bits of S9 to S13 reach only the
  servo offset and the result, and the result register loads only for a
  completion;
* the phase and rate corrections of S12 are masked at S13 with the
  record's own complete bit, and the profile select reaches S12 as zero
  for a record that does not complete (table above);
* the qualifying bits (advance, complete) run beside the data in
  registers on the valid-enabled gates.

Counter ``i`` is the register at offset 0x010 + 4i (interface notes,
section Registers). Its event is, in order of ``i``: a record in S0, a
descriptor on the port, a result on the port, and a type, disabled,
sequence, duplicate or missed-interval drop of a record in S3.

Sizes
-----

The plan estimated about 7,000 flip-flops and 0.75 mm2 of standard cells
beside 2.38 mm2 of SRAM. The RTL frozen for the outline synthesized to
29,283 cells, of them 5,251 flip-flops and 71 clock gates, in 483,396 um2
before scan (runs place-04 and signoff-01). With the fixes of review cases
19 to 21 it synthesized to 29,450 cells, of them 5,263 flip-flops and 71
clock gates, in 485,932 um2 (run release-1.0). With the enables of release
2.0 it synthesizes to 29,683 cells, of them 5,304 flip-flops and 79 clock
gates, in 489,066 um2 (make synth at the commit of release-08): the eight
arithmetic gates, the rate register held apart for the rate product (40
flip-flops) and the enable logic. The outline stays as frozen.
The stages carry less than the estimate
because each unit keeps only the fields that later stages read. There are
three multipliers: 48 x 40 for the rate product and 33 x 16 twice for the
servo.

Scan and shift port budgets
---------------------------

In shift mode both clock pins carry the tester's 25 MHz shift clock (40 ns)
in one phase. The tester drives every input and strobes every output a
quarter period (10 ns) away from the shift edge, counted from the mean
clock arrival at the registers. A path from a port to its first register,
or from the last register to a port, then keeps 40 - 10 - 0.6 = 29.4 ns
inside the block (0.6 ns is the setup uncertainty of ``pclk``, the larger
of the two). The longest such path is one buffered route from the
south-west channel across the die, about 2.6 mm plus 1.7 mm, so the budget
leaves a wide margin. Both resets are held released, and ``scan_en`` and
``test_mode`` are high by case analysis.

In functional mode the scan ports carry nothing, but ``scan_in`` still has
a setup check at the first flop of each chain and ``scan_out`` is driven
by the last one. Both keep 2.5 ns outside at both grades, a quarter of
the 100 MHz grade's period, which leaves 10 - 2.5 - 0.3 = 7.2 ns inside
at 10 ns and 5.2 ns at 8 ns without taking budget from a functional
path.

=====  ==============================  =============  =========  =========
Mode   Ports                           Clock          Input      Output
                                                      min, max   min, max
=====  ==============================  =============  =========  =========
shift  ``scan_in``, ``scan_out``,      core_clk       0, 10 ns   0, 10 ns
       ``ing_``, ``dreq_``, ``res_``   (40 ns)
shift  ``apb_``                        pclk (40 ns)   0, 10 ns   0, 10 ns
func   ``scan_in``, ``scan_out``       core_clk       0, 2.5 ns  0, 2.5 ns
                                       (10, 8 ns)
=====  ==============================  =============  =========  =========

Floorplan
---------

The block is one flat level. Its nine macros stand in three rows with
their pin edges facing a logic band, and the logic sits in two bands
between the rows:

* Row N (``u_sv3``, ``u_ts0``, ``u_ts1``, R0, pins facing south) on the
  core's north edge.
* Band A: input register, read capture of the configuration and servo
  words, sequence matcher, timestamp access and the descriptor output.
* Row M (``u_cfg``, ``u_ts2``, ``u_ts3``, mirrored, pins facing north) in
  the middle, with channels at its west and east ends.
* Band B: the arithmetic from S6 to S14, the servo word capture and
  write-back, and the result output.
* Row S (``u_sv0``, ``u_sv1``, ``u_sv2``, mirrored, pins facing north) on
  the south edge, pushed east to leave the south-west channel for APB, the
  resets and scan.

Halos are 40 um on a macro's pin edge and 10 um on its other edges. Metal5
is the only horizontal signal layer over a macro and no vertical signal
layer crosses one, so the bands join only through the channels.

Outline derivation. Each band is sized from its own standard-cell area in
the scan netlist at 50% utilization, across the full core width ``W``. The
three macro rows (385.37 um each) and their halos fix 1,286.11 um of the
core height ``H``. With band areas ``A`` and ``B``:

``H = 1286.11 + (A + B) / (0.50 W)`` and ``W + 19.20 = 1.5 (H + 22.68)``

where 19.20 um and 22.68 um are the die margins around the core. The RTL
frozen below gives 29,283 cells, ``A`` = 166,728 um2 and ``B`` =
393,069 um2. On the site and row grid that is a core of 2,611.68 x
1,731.24 um, band A 132.30 um and band B 306.18 um clear of halos (2.31 to
1), and a die of 2,630.88 x 1,753.92 um (4,614,353 um2), exactly 1.5 to 1.
The middle row leaves 138.62 um channels at each end and the south-west
channel is 494.88 um wide.

Band split. The outline stays as frozen, but a later netlist may fill one
band more than the other. The two bands then keep the frozen sum of their
heights, 438.48 um, and share it in whole rows in the ratio of the
netlist's own band areas, so that the fuller band is as empty as it can
be. The middle row moves with the split, and the pins keep their
published places (Anticline-PCE interface, section Pins). The 8 ns scan
netlist of release 3.0 reads 167,731 um2 in band A and 401,852 um2 in
band B: band A is 128.52 um and band B 309.96 um high, one row moves from
A to B, and the bands read 0.500 and 0.496.

Clock structure. Every ``core_clk`` sink (flops and SRAM clock pins) sits
behind a clock gate, so the trunk from the pin ends at clock-gate inputs
only. The trunk runs on Metal4 and Metal5 at double width: a Metal4 spine
in the west channel from the pin, which sits on Metal5 in a slot between
reserved tracks, and Metal5 spines along both bands. Leaf trees below the
gates use the default rule. A gate whose registers spread over more than
400 um is copied, one copy for each part of its registers, so that the
trunk and not a gate's own tree carries the clock across a band. After
routing, the tree is balanced on sign-off's parasitics at the slow
corner's max RC: a gate whose earliest clock pin comes too early gets
clock buffers behind its output, until every register clock pin of
``core_clk`` arrives within 0.25 ns of the latest. The SRAM clock pins are
built early instead, as the next paragraph gives. Each gate's buffers are counted by the
delay that its own buffers added in the round before, and a gate carried
more than half a buffer past the latest pin loses buffers again.

SRAM clock offsets. At the 125 MHz grade (8 ns) a read from an SRAM into
a register beside it does not fit a cycle with balanced clocks, because
the kit's slow-corner clock-to-output alone is over 7.3 ns. Every SRAM
clock pin therefore arrives a designed offset ``D`` before the clock pins
of its capture registers, and the 0.25 ns balance applies to the register
clock pins alone. The capture registers of a port are those whose D input
its read data reaches directly or through buffers. With the capture
registers at insertion ``a``, 5% OCV on the whole of both clock paths and
no credit for the part that they share, setup at the slow corner needs

``P + 0.95 a - u - s >= 1.05 (a - D) + 1.05 (t + w) + m``

so that

``D = (u + s + 1.05 (t + w) + 0.10 a + m - P) / 1.05``

rounded up to 10 ps. The slews and loads were read on the routed layout of
run release-10 at the slow corner on sign-off's max-RC extraction, over
the ports whose read bits all go straight to a register.

======  ========  =====================================================
Term    Value     Source
======  ========  =====================================================
``P``   8 ns      ``core_clk`` period of the 125 MHz grade
``u``   0.30 ns   ``core_clk`` setup uncertainty
``a``   2.04 ns   capture register insertion at nominal delay, the
                  largest of the ports' means on the 8 ns layout
                  (1.93 to 2.04 ns; 1.79 to 1.84 ns in release-10)
``m``   0.05 ns   margin for the metal fill and the extraction
``t``   lookup    SRAM clock-to-output, the slower of rise and fall, at
                  0.12 ns clock slew (release-10: 0.058 to 0.112 ns)
                  and 0.027 pF read data load (up to 0.0266 pF)
``w``   0.01 ns   wire from the read data pin to D (up to 2.4 ps)
``s``   0.359 ns  setup of ``sg13g2_sdfrbpq_1`` at 0.10 ns data slew
                  (up to 0.095 ns) and 0.05 ns clock slew (0.048 ns
                  and more), the larger of rise and fall
======  ========  =====================================================

=================================  ====================  ========  =======
Clock pins                         Master                ``t``     ``D``
=================================  ====================  ========  =======
``u_cfg`` A and B, ``u_sv0`` to    2P 1024x32            7.520 ns  0.79 ns
``u_sv3`` A
``u_sv0`` to ``u_sv3`` B           2P 1024x32            write     0.79 ns
                                                         only
``u_ts0`` to ``u_ts3``             1P 1024x64            7.386 ns  0.65 ns
=================================  ====================  ========  =======

A write-only port has no capture register. It takes its macro's
read-port offset, so that both clock pins of a macro are early by the same
amount. At the 100 MHz grade the same offsets leave 2 ns more. An offset
takes as much time from the paths into the SRAM, so the clock report
bounds each one from above as well as from below (Anticline-PCE README,
section Verification). The offsets are generated from the kit's views and
the flow's settings, with the values above, and the tree is built to them:
each SRAM clock pin carries ``D`` plus 0.05 ns as a latency when the tree
is built, and the tree builder turns the latency into skew. After routing,
the balance leaves the SRAM gates out of the registers' balance and brings
each SRAM clock pin to ``D`` plus 0.05 ns at nominal delay, within
0.04 ns, by the number of buffers behind its gate and then by the size of
the first one. The capture registers stand beside the SRAM pins, and no
logic lies between a read data pin and its register: one that placement
leaves more than 100 um from its pin is moved to the pin before the gates
are placed and the tree is built. A register whose loads stand more than
200 um off, with under 1 ns of setup slack on placement estimates behind
the tree, drives those loads through a buffer beside it, and the nearer
loads from its own output.

Supply rails. Each Metal1 rail reaches the TopMetal1 straps of its supply
through a stack of single cuts at every strap that it crosses, one strap
in 40 um, and the stacks, not the straps, hold most of the static drop.
The first VSS strap stands 30 um in from the core's west edge, and the
ingress port buffers and the trunk root stand on the west ends of the
ground rails. So every ground rail that starts on the west edge has a
second stack 1.2 um west of the first, inside the same strap, with a
Metal5 landing of its own. The rails of the west column beside ``u_cfg``
and ``u_sv3`` end short of their last strap and have three stacks each.
Once the block is routed, flops and logic are moved off the rails whose
estimated drop is over a budget into free places a few rows away, and so
is a trunk buffer that stands on a rail far over it, before the tree is
balanced and the timing repaired. The straps, and with them the supply
pins, are those of release 1.0.

Spare cells. The block carries spare cells in its base layers, so that a
later change can be made in metal only. They stand in clusters, and every
cluster holds one cell of each kind below and the tie cells that hold
their inputs.

==========  ====================  ==========================================
Kind        Cell                  Use
==========  ====================  ==========================================
nand2       ``sg13g2_nand2_1``    2-input NAND
nor2        ``sg13g2_nor2_1``     2-input NOR
inv         ``sg13g2_inv_1``      inverter
mux2        ``sg13g2_mux2_1``     2:1 mux
xor2        ``sg13g2_xor2_1``     XOR
a21o        ``sg13g2_a21o_1``     AND-OR, (A1 and A2) or B1
buf4        ``sg13g2_buf_4``      buffer at drive 4, for a long new net
flop        ``sg13g2_sdfrbpq_1``  scan flop with reset
tie         ``sg13g2_tielo``      three a cluster, up to eight inputs each
==========  ====================  ==========================================

Every register must lie within 150 um of a whole cluster. The clusters
follow the free areas of the floorplan, not the registers, so the plan
holds for any later placement. The core clear of the SRAMs and their halos
is cut into rectangles: both bands with the slivers that SRAMs of unequal
height leave along them, the west column beside the middle and north
rows, the east strips, and the south-west block. Each rectangle gets rows
of evenly spaced cluster centres, as few as put every point of it within
130 um of a centre. That leaves 20 um for a cluster's own width and its
legalization (in run release-06 the farthest cell of a cluster stands
15.4 um from its centre). Any point left over would take a centre of its own.

=================================  ===========  ========
Area                               Size, um     Clusters
=================================  ===========  ========
Band B and its slivers             2,612 x 355  28
Band A and its slivers             2,612 x 185  15
South-west block                   495 x 425    8
West column, middle row            148 x 435    3
West column, north row             148 x 426    2
East strip, middle row             149 x 386    2
East strip, north row              149 x 380    2
=================================  ===========  ========

The 60 clusters hold 660 cells (480 spares and 180 tie cells), 1.7% of the
placed cells. The spares are placed after the first global placement, in
three rows at their cluster's centre, legalized with the design and fixed
before the clock tree. They are named ``spare_<cluster>_<kind>`` (for
example ``spare_c17_mux2``), so that a query finds them by kind. Every
input except the flop's clock is on a tie cell of its cluster, so that a
metal change can lift it, and every output is left open. The flop's reset
is tied, which holds its output at zero. Its clock comes from the gated
``core_clk`` whose registers lie nearest the cluster, so that the tree
gives it a nearby leaf and it toggles only while that gate is open. A flop
with a tied clock would be an unclocked register to the timing checks.
Spares join no scan chain, so the eight chains keep their lengths.

RTL freeze
----------

The RTL is frozen at commit bea73f5 (rate word width set to 40). The
outline above is derived from that RTL and is a sign-off goal. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.
