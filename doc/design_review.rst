Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second pass over the plan and the
requirements added cases 15 to 18. The Murphi models found cases 19 to 21,
a reading of the signed-off layout, its run records and its sign-off
configuration ahead of the hand-off found cases 22 to 28, and the review
of the power-saving enables of release 2.0 found cases 29 to 37. Cases 38
to 53 come from the review of the 125 MHz grade, which runs the same layout
with ``core_clk`` at 8 ns. Each row gives the failing case, its severity,
the fix now in the specification, and the run that covers it. A fix marked
open is not built yet and is only proposed. Bench runs are named by their
plusargs (``test=...``) and layout runs by their records in runs/.

The layout figures of cases 38 to 53 were read on a copy of a routed 8 ns
trial build of commit 7af3396, whose stage inputs match that commit's
files, with the make targets named in each row. Timing there is at the
slow corner on the flow's own extraction at sign-off's max-RC scale, and
``make path-groups`` timed the final database on the clock report's
extraction (``GROUPS_STAGE=final GROUPS_DB=build/flow/final/pce_top.odb
GROUPS_SPEF=build/checks/clock/flow_rules_slow.spef GROUPS_SLACK=4.0``).
That build has no record in runs/ and has had no sign-off run, so its
figures are not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A client at +10 ppm with Syncs 62.5 ms apart should gain 625 ns
       between Syncs, but nothing held the hardware time of the last
       update. The rate acted only over t3 - t2 and the integrator ramped
       to saturation.
     - serious
     - The phase is anchored at the client's latest t2 or t3, which the
       timestamp RAMs hold. Syncs and egress reports advance it at S13.
     - ``test=exchanges`` (clients at fixed rate offsets over many
       intervals, against the reference model); ``test=model``
   * - 2
     - With 30 us of Sync correction at +40 ppm the delay reads 0.6 ns
       low and the offset 0.6 ns high against IEEE 1588 clause 11.3,
       because T2 carries the correction and is also the time base.
     - moderate
     - The specification defines the result with this term and bounds it
       (section Virtual clock). Exactness would need a fifth 64-bit word.
     - ``test=exchanges`` (large Sync correction, bit for bit)
   * - 3
     - Whole-word forwarding of the delay and flag word let an egress
       report take a Follow_Up's word at S11 and drop its own t3 flag, so
       the exchange never completed.
     - moderate
     - Forwarding and snooping work per field: flags at S3, filter at S11,
       phase and integrator at S13.
     - pipeline model (``make model``); ``test=backtoback``
   * - 4
     - A table write during the sustained workload waited for a gap in
       the record stream that never came.
     - serious
     - ``u_cfg`` is a two-port macro with APB on port B. A client is
       started by toggling its generation bit.
     - ``test=workload`` and ``test=apb`` (every transfer asserted to
       end within 10 ``pclk`` cycles)
   * - 5
     - A core reset between a Sync's T2 write and its flag write-back let
       a later Delay_Resp complete with T1 of one Sync and T2 of the next.
     - serious
     - After the core reset a 1,024-cycle sweep disables every client and
       zeroes every servo, delay and sequence word.
     - ``test=resets`` (core reset with a Sync in each stage)
   * - 6
     - The first record after power-up read a random configuration word
       and ``dreq_valid`` went unknown in four-state simulation.
     - serious
     - The sweep of case 5.
     - sign-off gate simulations from random and all-ones contents;
       four-state reset simulation (``make reset-xcheck``, signoff-01)
   * - 7
     - A core reset edge just before an S14 write edge breaks the macro's
       enable setup and can corrupt the word being written.
     - moderate
     - None beyond the sweep, which rewrites every word that can be hit.
       The flags guard the timestamp words. SRAM contents are specified
       not to survive a core reset.
     - ``test=resets``
   * - 8
     - An acknowledge seen before a reset returned OKAY with read data
       already reset to zero, and a held address reset to zero sent a
       write to client 0.
     - moderate
     - The held address, data and read-data registers have no reset. A
       transfer in flight may complete for two cycles of the other clock
       after the other side's reset.
     - ``test=resets`` (each reset in each phase of the handshake)
   * - 9
     - A 0.64 um Metal5 stripe sits 0.21 um from a chip wire on a reserved
       track, where the kit asks 0.24 um beside a shape 0.39 um or wider.
     - serious
     - Metal5 grid stripes of at most 0.58 um, one TopVia1 at each strap
       crossing.
     - manufacturability check, seen to fail on a 0.64 um stripe
       (``tests/cases``)
   * - 10
     - Equal bands put 0.30 to 0.33 mm2 of arithmetic into 0.29 to
       0.31 mm2 of band B, which reached 61 to 74% after repair.
     - serious
     - Each band is sized from its own cells at 50%.
     - floorplan check on the placed design in CI (utilization per band)
   * - 11
     - Three macro rows and two 280 um bands left 8 um for halos.
     - moderate
     - Halos of 40 um on pin edges and 10 um elsewhere are fixed before
       the outline is derived.
     - floorplan check in CI; global routing without overflow and
       detailed routing without markers (route-02, signoff-01)
   * - 12
     - A 28-bit filtered delay in 2^-16 ns covers 4.1 us, less than the
       10 us of 2 km of fibre.
     - moderate
     - The filter is kept in 2^-4 ns (27 bits, 8.4 ms), and the phase
       range is stated for every rate word width.
     - ``test=exchanges`` (10 us path delay)
   * - 13
     - Drops in the block and in the chip's straps add, so a block at 3%
       leaves the chip nothing.
     - moderate
     - The block takes 2% and the integration notes leave 1% to the chip.
     - sign-off drop check: 0.14% on the worst rail (signoff-01)
   * - 14
     - Sync c after a lost egress report read T3 of exchange a again and
       added the interval to t2 of b a second time.
     - moderate
     - A Sync whose closing exchange lacks t3 sets the anchor without
       advancing the phase, and the event is counted.
     - ``test=exchanges`` (lost egress report, counter read back)
   * - 15
     - At 10 ppm the phase grows 10 us a second and passes any fixed
       range, after which a locked client reports a false offset.
     - serious
     - The phase wraps, and the offset is computed in the phase's modulus
       as a signed number, so a wrap cancels. The acquisition range is the
       phase range, reached by a phase step.
     - ``test=exchanges`` (long run across a wrap)
   * - 16
     - A 48-bit elapsed time in 2^-16 ns wraps after 4.3 s, so a 5 s Sync
       gap advanced the phase by 7 us instead of 50 us.
     - serious
     - The elapsed time is taken in 2^-4 ns (4.9 hours in 48 bits) and
       saturates beyond, with a status bit.
     - ``test=exchanges`` (Sync gap over 4.3 s)
   * - 17
     - A Delay_Resp four cycles behind its egress report converted with
       the phase at t2 as if it held at t3, and an egress report that
       completed the exchange lost its own phase advance.
     - serious
     - The anchor bit travels with the phase and the conversion uses it.
       An egress report that completes applies both the advance and the
       servo correction at S13.
     - ``test=backtoback``; ``test=model``
   * - 18
     - Restart by generation toggle: the record after the restart took
       the old integrator and phase from the write-back of a record from
       before the restart.
     - serious
     - Every record carries the generation it read, every field copy the
       generation of its writer, and a mismatch reads as zero.
     - ``test=restart``; pipeline model (``make model``)
   * - 19
     - Found by the protocol model: an egress report of Delay_Req 1 still
       in flight across a restart is stored as t3 of the new exchange,
       whose Delay_Req is numbered 1 again.
     - moderate
     - A restart keeps the Delay_Req sequence ID, which only the sweep
       zeroes. A stamp from before it can match only an exchange whose
       Delay_Req carries its own ID, which comes round every 65,536
       Delay_Reqs, restart or not. The timing rule on stamps from before a
       restart is removed.
     - ``test=restart`` (stale Follow_Up, egress report and Delay_Resp
       after the first new Delay_Req and before the new Sync, counted as
       sequence drops, except in revision 1 the one that consumes the
       restart); exchange model (``make model``, seen to fail with the ID
       reset); model vectors (``test=model``)
   * - 20
     - Found by the pipeline model: two restarts with no write-back of the
       client in between return the generation to the stored value, and
       the client keeps its old state. Software cannot see when a record
       has passed, so the rule that it must wait cannot be followed.
     - serious
     - Bit 1 of the configuration word is a restart request. A write of 1
       sets it and a write of 0 leaves it. The first record of a known type
       for the enabled client consumes every request written up to the end
       of its S1 cycle and clears the bit through port B at S4, unless a
       newer request landed at its S3 edge. Port B gives the clear priority
       over a table access.
     - ``test=restart`` (two and three requests with no record between,
       a second request swept from 3 edges before to 6 after the consuming
       record, updates in flight); pipeline model (``make model``, seen to
       fail with toggled requests); model vectors (``test=model``)
   * - 21
     - Found while fixing case 20: records now consume restarts, so two
       consumptions of one client can be a few cycles apart. With a
       one-bit generation the second matches the generation of records
       from before the first, and a record after it took such a
       write-back into its conversion snapshot.
     - serious
     - The generation is two bits in flight, and bit 0 is stored. At S3 a
       record uses zero for the servo words as read while a consuming
       record of its client is still in S3 to S12.
     - pipeline model (``make model``, seen to fail with one bit and
       without the S3 rule)
   * - 22
     - The double-width clock trunk on a regular Metal5 track beside a
       reserved one breaks the spacing to the chip's wire on the reserved
       track, which the block's own checks do not draw.
     - moderate
     - The flow puts the trunk on slot tracks midway between two reserved
       tracks. The manufacturability check draws the chip's wires on the
       reserved tracks and fails a trunk within the spacing of one.
     - test layout tests/cases/mfg_trunk_track.def (``make mfg-test``, seen
       to fail); ``make mfg-check`` on the routed database of release-1.0
   * - 23
     - Five mutants survived signoff-01. Four change only a power-saving
       enable (an SRAM port or a clock gate enabled in more cycles), and
       the fifth the test-mode bypass of the APB reset synchronizer, whose
       wait the interface gave only as a bound.
     - minor
     - The specification states the cycles in which each SRAM port and
       each clock gate is enabled, and the exact wait of the first APB
       transfer after ``presetn`` with and without test mode.
     - power-saving bench ``pce_power_tb`` (every memory port and clock
       gate against the rule in every cycle, each of 94 forced enables
       caught); ``test=apb`` (the first transfer's ``apb_ready`` edge with
       and without test mode). The bench first failed on the port B
       enables, which the RTL holds high from the core reset to the end of
       the sweep, and the specification now says so.
   * - 24
     - The worst load in signoff-01 was 296 fF against the 300 fF limit,
       on u_vclock.s8_path_sum[4]. Its net took a 1,865 um detour round the
       middle SRAM row that the overflowing global route had hidden from
       repair, so a slightly different extraction fails the block.
     - moderate
     - Global routing ends with no overflow (case 28), the repairs keep
       20% of each slew and load limit in hand, and the route stage
       repairs once more on the routed parasitics.
     - route-03 (worst load 239 fF); release-1.0
   * - 25
     - The sign-off configuration held 1,114 feed points with no
       generator, so a change of the grid or of the chip's assumed straps
       would leave them stale.
     - minor
     - flow/feed_points.py writes them from the grid's TopMetal1 straps and
       the assumed TopMetal2 pitch and offset, and the configuration names
       it.
     - ``make feed-points-check`` in ``make ci`` (seen to fail on a moved
       point)
   * - 26
     - Synthesis gave 29,283 cells and the routed block 40,215, with the
       10,932 added cells not broken down, so area and power work had no
       starting figures.
     - minor
     - ``make cell-causes`` counts each stage's database by cause.
     - route-03 (tables for signoff-01 and route-03); release-1.0
   * - 27
     - The README called the limits' 60,000-cell entry a misstatement of
       the 30,000-cell estimate.
     - minor
     - The entry is the specification's ceiling, set at twice the estimate
       because synthesis settings alone move a count by about half. The
       design stays sized against the estimate.
     - README, section Status
   * - 28
     - route-02 left 894 tracks over the adjusted capacity on 375 gcell
       edges before detailed routing, mostly in the two 20 um channels of
       the middle SRAM row, whose Metal2 the pin-access adjustment had
       taken, and at the north-west corner of u_cfg.
     - moderate
     - Global-route adjustments of 0.2 on Metal2 and 0.3 on Metal3, and a
       40 um placement blockage at that corner.
     - route-03 (no overflow in any global route); release-1.0
   * - 29
     - The enables of release 2.0 follow what each record needs, but the
       power-saving bench still held them to the valid-bit rules. With the
       changed RTL it failed with about 3,600 enable faults (the new
       arithmetic gates had no rule, and the timestamp and servo word
       enables met the old rule), so coverage and mutants failed and the
       enable tables were unchecked.
     - serious
     - The bench's rules are written anew from the enable tables, from
       what the reference model says each record is at S3, and it counts
       gate-on cycles by record type.
     - ``pce_power_tb`` seeds 1 and 2 (0 enable faults); ``make
       power-bench-test`` (one qualified enable forced high, one forced
       low, each fails on exactly that gate)
   * - 30
     - The specification's sizes still gave release 1.0's synthesis after
       the enables added gates and registers.
     - minor
     - Section Sizes gives the new synthesis and why it grew.
     - synthesis of release 2.0's RTL (make synth)
   * - 31
     - The timestamp read enables, the S5 capture enable and the sequence
       word write enable each had a register that copied the complete,
       advance, kind or restart register, so six flops served no function
       of their own.
     - minor
     - They are formed from the registers that already hold those bits.
     - main bench (every run); equivalence of the placed netlist in CI
   * - 32
     - A Sync or egress report that only advances the phase still loads
       the difference registers of S6 to S8 and all four captured stamps
       at S5, of which it uses one product and one stamp.
     - minor
     - None: the power target is met without it, and separate gates for
       the differences would add three gates with their trees to a clock
       whose balance already sets the cell count (runs/release-08.rst).
     - power by unit and stage in runs/release-08.rst
   * - 33
     - Checked, no fault: a record that uses a register it did not load.
       A completion after non-converting records, a phase advance after a
       long run of them, a completion after a record that read other
       words, the held corrections at S13, the status bits and the zeroed
       profile at S12 were worked through. Every held value is read only
       under the record's own advance or complete bit.
     - none
     - None needed.
     - main bench; a side-by-side run of the release 1.2 and 2.0 RTL on
       the same traffic (140 seeds, ports and every servo word equal; a
       review run whose files are not kept in the project)
   * - 34
     - Checked, no fault: a qualified enable that arrives late at its gate.
       Every new enable is an AND or OR of registers, with no logic of the
       stage before, and the S13 mask sits beside the state mux, off the
       one-cycle loop.
     - none
     - None needed.
     - sign-off timing of release-08 (clock gating checks included)
   * - 35
     - Checked, no fault: scan shift and a reset in mid-traffic with the
       gates off. Every new gate takes ``scan_en``, the valid bits clear on
       reset, and no held register is read before its own record loads it.
     - none
     - None needed.
     - ``make reset-xcheck``; ``make scan-shift``; ``test=resets``
   * - 36
     - Checked, no fault: an APB table or profile access that meets a held
       stage. Table accesses use ``u_cfg`` port B alone, and the profile is
       read at S11 and S12 as before.
     - none
     - None needed.
     - ``test=apb``; ``test=workload``
   * - 37
     - Checked, no fault: the left-out writes of ``u_sv0``, ``u_sv1`` and
       ``u_sv3``. A record that does not change a word writes back exactly
       its forwarded copy, forwarding reads the write-back buses and not
       the memory, and every Sync, egress report, completion and restart
       still writes, so the memory always holds the last value that
       changed it, also where port A reads the word that port B writes.
     - none
     - None needed.
     - the side-by-side review run of case 33, with a two-port model that
       returns garbage on a read of the word being written (10,000 to
       57,000 such reads a run);
       ``test=backtoback``; ``test=restart``
   * - 38
     - At 8 ns a read from a two-port 1024x32 into a scan flop gives
       8.0 - 0.3 - 0.325 - 7.41 x 1.05 = -0.41 ns with ideal clocks, and
       -0.60 ns with the clock derates at 1.9 ns of insertion (-0.45 ns on
       the 1024x64). The APB table capture, +0.547 ns at 10 ns, is
       -1.45 ns at 8 ns.
     - serious
     - Every read is captured beside its macro, ``u_regs.table_capture_q``
       beside ``u_cfg`` included, and every SRAM clock pin arrives early
       by a design offset derived from the kit's slow Liberty views,
       0.79 ns on the two-port macros and 0.65 ns on the 1024x64
       (section Floorplan, SRAM clock offsets; 0.77 and 0.64 ns on the
       trial read here, case 49). The tree and the routed balance build
       the offsets, and the clock report fails on an offset under its
       design value.
     - sign-off slack of pce-125 in run release-13; ``make clock-report``
       on the trial (offsets 0.791 to 0.832 ns and
       0.658 to 0.689 ns, all within their windows); ``make path-groups``
       on the trial (worst macro read +0.144 ns, ``u_cfg`` B_DOUT to
       ``u_ingress.s2_cfg_through_q``, table capture +0.167 ns);
       ``make macro-offsets-check`` in CI
   * - 39
     - Release 2.0 bounded ``core_clk`` skew to 0.25 ns over all 5,290
       clock pins, SRAM pins included. An offset of 0.5 ns makes that
       figure at least 0.37 ns, so the bound fails by design.
     - moderate
     - The clock report takes skew and insertion over the register clock
       pins alone, against 0.25 and 2.262 ns, and holds each SRAM clock
       pin's offset between its design value and 0.10 ns above it, at both
       grades. The second part of the finding, that 40,000 placed cells
       relax release 2.0's 38,000, was not taken. The count is the grade's
       stated cost, and the band utilization of case 40 binds first.
     - ``make clock-report`` on the trial (0.209 ns over 5,275 register
       clock pins, insertion 1.984 to 2.192 ns, CLOCK REPORT PASS in both
       modes); ``make clock-limits-test`` in CI (a written tree with early
       SRAM clocks passes, 12 changed copies fail, release-10's offsets
       fail with 14 pins under)
   * - 40
     - The fixed outline leaves about 6,300 um2 of cell area. The bands
       read 0.484 and 0.499 at release 2.0, so 60 more scan flops in band B
       take it to 0.504.
     - moderate
     - Band utilization of at most 0.50 per band on the 8 ns scan netlist
       is the target. With ``BAND_SPLIT`` at netlist the floorplan keeps
       the frozen sum of the band heights and shares it in whole rows as
       the netlist's band areas ask, which moves the middle row north by
       one row (3.78 um). The pins keep the places of the published pin
       order (``PIN_PLACES``).
     - the floorplan derivation's band report
       (build/flow/floorplan/derivation.txt) on the trial: 167,731 um2 in
       128.52 um of band A and 401,852 um2 in 309.96 um of band B, 0.500
       and 0.496, where the frozen split gives 0.485 and 0.503; ``make
       build/handoff/interface.txt`` on the trial (538 pins and 669 pin
       shapes equal to interface/)
   * - 41
     - Checked, no fault: a record that reads a restaged register a cycle
       early or late. The RTL, testbench and reference model are those of
       release 2.0 (``git diff de999c7 HEAD`` over rtl/, tb/ and model/ is
       empty), so no register moved stage and the latencies stay 6 and 15.
       The 8 ns placed netlist equals the RTL at the ports and at the pins
       of all nine macros, with ``scan_en`` held low. A record could still
       read a word a cycle late where a macro read misses setup, or a cycle
       early where an early macro clock breaks hold into the macro.
       Simulation has no delays and cannot show either, so both rest on
       timing (cases 38, 43 and 45).
     - none
     - None needed.
     - the bench at 8 ns (the bench of ``make signoff-fast-125``: 11 runs
       pass, 125 M records/s, latencies 6 and 15); ``make equiv`` on the
       trial (EQUIVALENT, the macros compared at their pins); sign-off
       slack of pce-125
   * - 42
     - Checked, no fault: updates of one client back to back at 8 ns
       through the forwarding of the flags at S3, the filter at S11, and
       the integrator and phase at S13. The forwarding is release 2.0's
       RTL, so its cycles are unchanged, and each update is a one-cycle
       register path timed at 8 ns.
     - none
     - None needed.
     - ``test=backtoback`` and ``test=restart`` at 8 ns; ``make
       path-groups`` on the trial (filter at S11 +0.463 ns, integrator at
       S13 +0.557 ns, matcher completion into S3 +0.768 ns); sign-off
       slack of pce-125
   * - 43
     - Checked, no fault: a restart or an APB table access that meets a
       stage while ``u_cfg`` B_CLK arrives 0.80 ns early. Port B takes its
       enables, address, data and mask from registers through the priority
       of sweep, clear and table access, so the early edge samples them in
       the same cycle as before (setup +1.729 ns on B_MEN), and hold into
       the macro gains the offset. The read data of a table read, and the
       write-through data of a write on a record's S1 edge, reach
       ``u_regs.table_capture_q`` and ``u_ingress.s2_cfg_through_q`` at
       the next edge (+0.167 and +0.144 ns). At the fast corner the kit's
       clock-to-output of at least 2.64 ns leaves about 1.9 ns of hold out
       of the macro, worked by hand from the clock report's arrivals (SRAM
       pins 0.51 to 0.64 ns, register pins 0.855 to 0.983 ns). The sweep
       drives the same inputs (``sweep_active_q`` to ``u_sv2`` B_MEN
       +1.962 ns). The restart rules count edges, and both clock pins of a
       macro lie within 0.10 ns above one offset (0.800 and 0.798 ns on
       ``u_cfg``, 31 ps apart on ``u_sv3``), so a read and a write on one
       edge stay in one cycle.
     - none
     - None needed.
     - ``test=restart``, both ``test=apb`` runs and ``test=resets`` at
       8 ns; ``make clock-report`` and ``make path-groups`` on the trial;
       sign-off slack of pce-125
   * - 44
     - Checked, no fault: scan shift and a core reset in mid-traffic with
       the macro clocks early. In shift mode (40 ns) every macro clock
       gate passes the clock through its test enable, and the macro pins
       keep the offsets of functional mode. Setup into the macros has the
       40 ns cycle, hold into them gains the offset, and the capture
       registers take their scan inputs, so no read data is captured. What
       shift leaves in the macros is undefined and the sweep after the next
       core reset rewrites it. A core reset in mid-traffic clears the valid
       bits that drive the macro enables at any point of a macro cycle, so
       a word being written can be corrupted as in case 7, in a window
       earlier by the offset. The sweep rewrites every word that port B
       reaches, and the flags guard the timestamp words.
     - none
     - None needed.
     - ``make scan-shift`` on the trial's final netlist (8 chains of 663
       flops, SCAN SHIFT PASS); ``make reset-xcheck`` on the RTL and that
       netlist (XCHECK PASS from three seeds each, at the check's own
       10 ns); ``test=resets`` at 8 ns; the final stage summary of the
       trial from ``make gds`` (shift setup +18.992 ns at the slow corner,
       hold +0.094 ns at the fast corner in both modes); ``make
       clock-report`` on the trial (the same sinks and arrivals in shift
       mode)
   * - 45
     - Checked, no fault: paths into the macros (address, data and
       enables) with a clock up to 0.87 ns early. The worst is
       ``u_ingress.s0_valid`` across the die through 10 buffers to
       ``u_sv2`` A_MEN at +1.486 ns, then ``u_sv3`` B_MEN at +1.541 ns and
       ``u_cfg`` B_MEN at +1.729 ns. Addresses start at +2.106 ns, and the
       enables of the macro clock gates at +1.548 ns (``u_sv3.u_b_gate``).
       Hold into the macros gains the offset.
     - none
     - None needed.
     - ``make path-groups`` on the trial (group into a macro); sign-off
       slack of pce-125
   * - 46
     - Checked, no fault: the asynchronous crossings bounded at one
       ``core_clk`` period on one layout, 8 ns at the 125 MHz grade and
       10 ns at the 100 MHz grade. The core side loads a held transfer no
       earlier than two ``core_clk`` edges after it first samples the
       request, and the ``pclk`` side loads a response two ``pclk`` stages
       after the acknowledge, so either bound leaves a full ``core_clk``
       period in hand. The layout is closed at 8 ns, which meets the 10 ns
       bound too. Each configuration sets ``CORE_PERIOD`` in its modes, and
       that value wins over the flow's 8 ns in the environment.
     - none
     - None needed.
     - ``make signoff-early`` on the trial's placement (pce read under make
       with ``create_clock -period 10``; exceptions, constrained and sdc
       pass); sign-off of pce-125 (constrained and slack)
   * - 47
     - Checked, no fault: the port budgets at each grade against the
       chip's. Both locked limits and the functional SDC leave the chip 35%
       of the cycle at the ingress, 40% at the descriptors and 50% at the
       results (3.5, 4.0 and 5.0 ns at 10 ns, 2.8, 3.2 and 4.0 ns at 8 ns).
       Inside the block that is 4.9, 4.5 and 3.7 ns at 8 ns against 6.2,
       5.7 and 4.7 ns at 10 ns, so one layout closed at 8 ns meets both.
       The minimum delays are 0 at both grades, so port hold is the same.
       The scan ports keep 2.5 ns outside at both grades (5.2 ns inside at
       8 ns).
     - none
     - None needed.
     - ``make path-groups`` on the trial (worst port path +1.025 ns,
       ``u_result.res_data[10]`` to its port); lock check of ``make
       signoff-fast-125`` in CI; sign-off slack of pce-125
   * - 48
     - A wrong period can reach the layout flow unseen. The flow sets
       ``CORE_PERIOD ?= 8``, so a value left in the caller's environment
       wins without a message, and no stage hashes the value, so a stage
       built at one period is kept at the other. After ``make timing
       CORE_PERIOD=10``, a plain ``make timing`` reruns nothing and the
       placed timing summary keeps the 10 ns figures (setup +1.513 ns) as
       the 8 ns result. A build begun at 10 ns goes on at 8 ns from its old
       synthesis and placement in the same way. The SDC takes any number,
       so 125 (meant as MHz) gives a 125 ns clock. Sign-off is not
       affected, since each configuration sets the value in its modes
       (case 46).
     - minor
     - Synthesis, placement, the placed timing and the back-end stages
       hash ``CORE_PERIOD`` with their inputs, so a build at another
       period is built again, and the SDC stops on a value other than 8
       or 10. The value is not set with ``override``, because the fill
       estimate and the hand-off time the final database at each grade's
       period.
     - ``make sdc-period-test`` in CI (no period and 125 must stop the
       constraints, 8 must pass the guard); ``make timing CORE_PERIOD=10``
       on a copy of the trial, before the fix (the 10 ns summary kept)
   * - 49
     - The offsets take the capture registers' insertion as 1.90 ns, from
       release-10. On the 8 ns trial the capture registers sit at 1.93 to
       2.04 ns at nominal delay, for which the same derivation asks
       0.79 ns on the two-port macros and 0.65 ns on the 1024x64. The
       built offsets (0.79 to 0.83 ns and 0.66 to 0.69 ns) cover this, but
       the clock report would pass an offset up to 20 ps short of it. At
       10 ns the derivation asks no offset (-1.13 and -1.27 ns), so the
       same offsets leave 1.9 ns more at the 100 MHz grade, and its window
       holds unchanged.
     - minor
     - ``MACRO_REGISTER_INSERTION`` is taken from the 8 ns layout
       (2.04 ns), and the table is made again: 0.79 ns on the two-port
       macros and 0.65 ns on the 1024x64.
     - ``make macro-offsets`` with ``MACRO_REGISTER_INSERTION=2.04``, and
       with ``MACRO_CLOCK_PERIOD=10``, each written into build/; ``make
       clock-report`` on the trial; sign-off slack of pce-125
   * - 50
     - The band target of case 40 is printed, not checked. Band A holds
       167,731 um2 where 0.50 allows 167,827 um2. With 96 um2 more (about
       one and a half scan flops) one band is over 0.50 whichever way the
       whole rows are shared, while band B has 2,906 um2 left. Nothing
       fails then, because the derivation only prints the figure and the
       floorplan check holds the placed bands to 60%.
     - minor
     - ``make band-check`` fails where a band of the derivation is over
       ``BAND_UTILIZATION``, and runs in CI with a derivation whose band B
       reads 0.503, which must fail (``make band-check-test``).
     - ``make band-check`` and ``make band-check-test`` in CI; the
       derivation's band report on the trial
   * - 51
     - The hand-off cannot read the new functional SDC. ``make handoff``
       stops at ``constraints/func.sdc line 7: left as Tcl: if
       {![info exists ::env(CORE_PERIOD)]} {``, and its budget note cannot
       read ``-period $core_period`` or a delay written as ``[expr ...]``.
       ``make signoff`` builds the hand-off before it signs off, so ``make
       signoff`` and ``make release`` stop there, while CI, which builds no
       hand-off, passes. With that mended, the hand-off would still give
       one functional SDC and budget note, read with the flow's 8 ns, and
       none for the 100 MHz grade.
     - serious
     - The hand-off writes a functional SDC and budget note for each
       grade with the period written out (sdc/func.sdc and
       sdc/budgets.txt at 10 ns, sdc/func_125.sdc and
       sdc/budgets_125.txt at 8 ns), each read on its own in a session
       without ``CORE_PERIOD``, and a model check for each grade; the
       integration notes list both.
     - ``make handoff`` and ``make handoff-test``, in ``make release``;
       ``make handoff`` on a copy of the trial before the fix (stops as
       quoted)
   * - 52
     - The 125 MHz grade is never signed off by make. ``make signoff`` and
       ``make release`` run signoff/pce.toml at 10 ns alone, CI runs only
       the lock, design and bench checks of signoff/pce-125.toml, and the
       ECO configuration is at 10 ns alone. The grade's slack, clocks,
       electrical, power (56 mW) and drop (0.16%) checks, which cases 38
       to 47 rest on, run nowhere in the project.
     - moderate
     - ``make signoff`` signs the build off in both configurations
       (build/signoff/pce and build/signoff/pce-125), and ``make release``
       adds the release bars and the fill estimate of each grade. An ECO
       configuration at 8 ns is not built: while eco/ holds no change the
       ECO configuration stands down, and a metal change would be signed
       off at 10 ns alone (open).
     - ``make release`` in run release-13 (both sign-offs and both
       release bars); read in the Makefile
   * - 53
     - The specification names the 125 MHz grade only in its SRAM clock
       offsets. Its clock table gives ``core_clk`` at 10 ns alone, the
       functional scan budget is a quarter of the period with
       10 - 2.5 - 0.3 = 7.2 ns inside, and no data port budget is given
       for either grade. The integration notes give ``core_clk`` at
       100 MHz alone, and signoff/block.toml still calls the scan ports'
       2.5 ns a quarter of the period.
     - minor
     - The specification's clock table lists both grades with the port
       budgets' shares, the scan budget reads 2.5 ns at both grades (7.2
       and 5.2 ns inside), the integration notes give both grades with
       their port budgets and crossing bound, and signoff/block.toml's
       comment is mended.
     - read in the specification (sections Clocks, modes and resets, and
       Scan and shift port budgets) and the integration notes (section
       Clocks and resets)
