route-03: routing without overflow, and a margin on slew and load
=================================================================

This run builds the block from an empty build folder of its own through
GDS (``make FLOW_BUILD=build/h3 FLOW_THREADS=4 gds``) on commit f80bac6
with the flow changes below, and runs the sign-off groups slack and
electrical on the result. The working tree held the restart changes to the
RTL that were in progress at the time, which synthesize to 29,450 cells
against the frozen RTL's 29,283. The outline, the macro places and the pin
sides are those of route-02. The whole sign-off was not run.

===================================  ======================  ======================
Figure                               route-02 / signoff-01   route-03
===================================  ======================  ======================
Global route overflow                894 tracks, 375 edges   none
Incremental route after repair       967 tracks, 453 edges   none
Incremental route in routed repair   2,129 tracks, 1,490     none
Router markers, antenna violations   0, 0                    0, 0
Setup WNS, func, slow (sign-off)     +1.221 ns               +1.168 ns
Hold WNS, fast (sign-off)            +0.054 ns               +0.063 ns
Setup WNS, shift, slow (sign-off)    +18.952 ns              +18.972 ns
Worst load on a cell output          296.9 of 300 fF         238.9 of 300 fF
Standard cells (synthesis, routed)   29,283, 40,215          29,450, 40,572
Standard cell area                   659,570 um2             663,516 um2
===================================  ======================  ======================

The sign-off figures come from ``signoff run build/h3/pce.toml --only
slack,electrical --out build/h3/signoff -j 4``, whose configuration is the
project's with [files] pointed at build/h3. Both groups passed::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=10 setup_slack_ns=1.1682 hold_slack_ns=0.0628

Global routing overflow
-----------------------

In route-02 the first global route left 894 tracks over the adjusted
capacity. We sorted the edges of build/flow/route/congestion.rpt by place:

=========================================================  ==========  =====  ======
Place                                                      Direction   Edges  Tracks
=========================================================  ==========  =====  ======
Channel between u_ts2 and u_ts3 (x 1,658 to 1,678 um)      vertical    144    521
Channel between u_cfg and u_ts2 (x 853 to 874 um)          vertical    98     240
West end of band A, at the north-west corner of u_cfg      horizontal  69     71
West end of band A, at the north-west corner of u_cfg      vertical    15     15
Band B and the strip under the middle row                  horizontal  39     39
Elsewhere in band A                                        horizontal  8      8
=========================================================  ==========  =====  ======

Both channels run the full height of the middle row (y 791 to 1,178 um).
They are two 10 um halos side by side with no rows, so their vertical
Metal2 and Metal4 carry only the nets between band A and band B, most of
them the stage 6 to 8 registers of u_vclock, which stand in band A, and the
logic that reads them under u_ts3. The Metal2 adjustment of 0.65, taken
for pin access in the rows, took two thirds of their Metal2 as well. We
set the adjustments to Metal2 0.2 and Metal3 0.3 (flow/backend.mk). On the
routed database the channel between u_ts2 and u_ts3 now carries 69 wires
across its middle, against 62 in route-02.

The horizontal edges at the west end sit where the west channel meets the
pin edge of u_cfg (x 150 to 350 um, y 1,100 to 1,300 um). The top rows of
the west channel lie level with that pin edge, and held u_ingress
registers and the tie cells of u_cfg's westmost pins. Their wires and the
nets turning from the west channel into band A shared the Metal3 and
Metal5 of one gcell at the halo's corner (158 to 166 um, 1,138 to 1,145
um), which stayed over by 1 to 3 tracks at every adjustment we tried. A
40 um hard blockage at the top of the west channel beside the halo
(flow/place.tcl, CHANNEL_CORNER_KEEPOUT) cleared it.

With both changes the first global route, the incremental route after the
global-route repairs and the one inside the routed repair end with no
overflow (the first incremental pass left 536 tracks, which its reroute
cleared). In route-02 the incremental routes started from routes that
already overflowed by 894 tracks. They reroute only the nets that
changed, so that overflow stayed (GRT-1276), and the 1,379 hold buffers and
366 repair buffers added in full gcells raised it to 967. The routed
repair added 553 hold buffers, and its incremental route had only 3 rip-up
passes, which left 2,129 tracks spread over band A and band B (1,021 of
them horizontal, one track per edge).

Adjustments were judged at global route on one clock tree database.
Without the blockage, Metal2 0.0 to 0.2 with Metal3 0.3 to 0.4 left 1 to 8
tracks, always with the corner gcell among them. With it, every Metal2
value from 0.0 to 0.4 with Metal3 from 0.25 to 0.35 gave no overflow but
one (Metal2 0.3, Metal3 0.3, 1 track), and Metal3 0.4 gave up to 3 tracks.
Cutting the channels' own capacity by region adjustment, so that global
routing would send nets round the row's ends itself, raised the overflow
to 164 to 357 tracks and the long detours from 69 to about 120 nets, and
was dropped.

Capacitance margin
------------------

The worst load in signoff-01 was the Q output of the scan flop
u_vclock.s8_path_sum[4]::

  u_vclock.s8_path_sum[4]$_DFF_P_/Q     300.000000  295.964966    4.035048 (MET)

The flop stood in band A (1,702, 1,185 um) and drove three pins: two
gates under u_ts3 (1,878, 788 um) and a scan input beside it. The pins
span 687 um, but the net was 1,865 um long. It went east over u_ts3's
north halo on Metal5, down the 10 um halo at the east end of the middle
row on Metal4 and back west on Metal5, because the channel between u_ts2
and u_ts3, right under the driver, was full. Its 0.29 pF is nearly all
wire. Sign-off extracts the slow corner with maximum RC, and read 296 fF
where the flow's own extraction of the same wires reads 269 fF.

Global routing counted that net through the channel, which it overflowed,
so the repair on the global routes saw a short wire, and detailed routing
then took the net round the row's end. With no overflow, global routing
sends some of these nets round the row's end itself, and the repair on the
global routes buffers them (u_vclock.s8_path_sum[4] got a buffer there in
a first build of this run), while detailed routing still moves others. The
repairs keep 20%
of each slew and load limit in hand (REPAIR_SLEW_MARGIN and
REPAIR_CAP_MARGIN in flow/config/repair.mk, which gives the reason), which
covers the 11% between the two extractions.

A first build with the margin on the global routes alone failed sign-off's
electrical group::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_vclock.s7_path_sum[13]$_DFF_P_/Q 301.5 fF (at most 300)

That net was again taken round the east end of the row in detailed
routing, 2,086 um for a 457 um box. The routed repair mends only limits
that are broken, so the route stage now extracts the routed wires and runs
the slew and load repair once more with the margin, and routes the nets
that it changed. Here it found 11 loads and one slew within the margin,
resized 10 drivers and added one buffer. 66 nets still run over 800 um
beyond their pin box (78 in route-02), 53 of them round the east or west
end of a macro row, and each now keeps the margin.

The worst three pins against each limit, read by the router's timer from
sign-off's slow-corner parasitics (the share of the limit in brackets).
Sign-off's own timer reads 296.0 fF for the first:

=================  ================================================  =================================================
Limit              signoff-01                                        route-03
=================  ================================================  =================================================
Load, first        u_vclock.s8_path_sum[4] Q, 296.9 fF (99%)         rebuffer5169 X, 238.9 fF (80%)
Load, second       rebuffer11945 X, 282.4 fF (94%)                   u_servo.s12_valid Q, 231.7 fF (77%)
Load, third        u_delay.s9_phase_advance[7] Q, 274.3 fF (91%)     _25792_ X, 445.4 of 600 fF (74%)
Slew, first        _35237_ B, 1.879 ns (75%)                         u_vclock.s8_path_sum[21] D, 1.610 ns (64%)
Slew, second       _35236_ A, 1.879 ns (75%)                         ANTENNA_377 A, 1.610 ns (64%)
Slew, third        u_vclock.s8_path_sum[4] Q, 1.862 ns (74%)         u_sv1.u_mem B_WEN, 0.272 of 0.595 ns (46%)
=================  ================================================  =================================================

Load limits are 300 fF unless given, and slew limits 2.507 ns. The first
two slews of signoff-01 are the loads of u_vclock.s8_path_sum[4]. In
route-03 that flop stands under u_ts3 beside its loads (1,666, 789 um) and
drives 40 fF, a change of placement that the corner blockage brought, not
a fix of its own.

Cells by cause
--------------

``make cell-causes`` (flow/cell_causes.py) counts the cells of each stage's
database under the step that named them, and splits hold buffers by where
their chains end. Synthesized cells that repairs remove or rebuild show as
a fall in the synthesis row. signoff-01 (build/flow, read only):

================================  ======  ======  ======  ======  ======  =======
Cause                             synth   global  place   cts     route   change
================================  ======  ======  ======  ======  ======  =======
Timing repair (rebuffer, remap)   0       6,079   5,470   5,470   5,470   +5,470
SRAM tie cells                    0       0       2,121   2,121   2,121   +2,121
Hold buffers at SRAM inputs       0       0       1       271     483     +483
Hold buffers at scan data inputs  0       0       0       30      966     +966
Hold buffers at other ends        0       0       2       309     1,101   +1,101
Clock tree                        0       0       0       1,030   1,030   +1,030
Slew, load and fanout repair      0       0       289     333     699     +699
Antenna diodes                    0       0       0       0       663     +663
Port buffers                      0       0       530     530     530     +530
Scan lockups, ties and outputs    0       0       5       5       5       +5
Other tie cells                   2       2       2       2       2       0
Synthesis                         29,281  27,593  27,145  27,145  27,145  -2,136
Standard cells                    29,283  33,674  35,565  37,246  40,215  +10,932
================================  ======  ======  ======  ======  ======  =======

route-03 (build/h3):

================================  ======  ======  ======  ======  ======  =======
Cause                             synth   global  place   cts     route   change
================================  ======  ======  ======  ======  ======  =======
Timing repair (rebuffer, remap)   0       5,858   5,366   5,366   5,366   +5,366
SRAM tie cells                    0       0       2,089   2,089   2,089   +2,089
Hold buffers at SRAM inputs       0       0       3       254     515     +515
Hold buffers at scan data inputs  0       0       0       47      1,007   +1,007
Hold buffers at other ends        0       0       0       388     1,267   +1,267
Clock tree                        0       0       0       1,005   1,005   +1,005
Slew, load and fanout repair      0       0       256     329     741     +741
Antenna diodes                    0       0       0       0       691     +691
Port buffers                      0       0       530     530     530     +530
Scan lockups, ties and outputs    0       0       4       4       4       +4
Other tie cells                   2       2       3       3       3       +1
Synthesis                         29,448  27,840  27,354  27,354  27,354  -2,094
Standard cells                    29,450  33,700  35,605  37,369  40,572  +11,122
================================  ======  ======  ======  ======  ======  =======

The final stage adds only fill. Most of the growth is timing-driven global
placement, which replaces synthesized buffers and inverters with its own
(5,858 in, 1,608 out), and the hold buffers, 2,789 in all: 515 in
front of SRAM inputs, 1,007 in front of scan data inputs (shift mode), and
1,267 elsewhere, most of them at register D inputs. Every constant SRAM
input gets a tie cell of its own (208 to 258 for each SRAM). By area (route-03)
the largest additions are timing repair 39,839 um2, hold buffers 24,705
um2, the clock tree 21,542 um2 and the SRAM tie cells 15,161 um2.

Feed points
-----------

flow/feed_points.py writes sign-off's [power] table from the TopMetal1
straps in the grid stage's DEF and the chip's assumed TopMetal2 straps,
IR_SOURCE_PITCH (100 um) apart from IR_SOURCE_OFFSET (100 um), VDD first.
Its output equals the committed table on signoff-01's grid and on this
run's::

  feed points: signoff/pce.toml matches the grid in build/h3/grid/grid.def (594 on VDD, 520 on VSS)

``make feed-points-check`` fails where they differ, which
``make feed-points-check-test`` shows on a copy with one point moved, and
an edited copy with one point removed failed the same way::

  -  ["TopMetal1", 19.6, 100.0], ["TopMetal1", 99.6, 100.0], ...
  +  ["TopMetal1", 19.6, 100.0], ["TopMetal1", 59.6, 100.0], ["TopMetal1", 99.6, 100.0], ...
  feed points: the table in build/h3/pce_edited.toml differs from the grid in build/h3/grid/grid.def

The placement-stage drop estimate (make ir) now feeds the same points. It
reads 2.01% on VDD and 1.88% on VSS at the slow corner with its one toggle
in five cycles, where it fed both supplies every 100 um before.

Not checked
-----------

* The whole sign-off, with drc, lvs, antenna, ir, power and clocks, was not
  run on this build, nor the project's own checks.
* The RTL was the working tree's, with the restart changes unfinished and
  uncommitted, so the figures must be taken again on the committed RTL.
* 66 nets still take long detours, 53 of them round the ends of a macro
  row. They keep the margin on their limits, but cost wire and setup slack.
* The settings were judged on this one placement and its RTL. A trial at 2
  threads gave the same global-route timing as the run at 4.
