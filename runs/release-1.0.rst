release-1.0: release run from a clean clone
===========================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 342482d, with an empty build folder and an empty HOME. It rebuilt
the block from the RTL through synthesis, placement, clock tree, routing,
fill, GDS and the hand-off views, ran the whole sign-off command with
``--record`` and the project's own checks, and then the sign-off command
with ``--release``. It carries the restart fixes (review cases 19 to 21),
the routing without overflow and the repair margins of route-03, the
trunk fixes at the clock pin and at small trunk buffers, and the block's
own fill with the kit's density rules switched on.

The sign-off ended in SIGNOFF OPEN: 28 checks passed, four were not
applicable (frozen, rebuilt, levels and faults) and record wrote 16
figures. The one open item is rule/TM2.c of the drc check, the kit's
global TopMetal2 density of 25%, which the block cannot meet because
TopMetal2 is the chip's (signoff/pending).

The release bars, run next on the same build, passed every check but drc,
record included (18 of 18 figures within 2% of the recorded ones), and
ended in SIGNOFF FAIL pce (not signed off): 29 passed; failed: drc, since a
release allows no open item. The group lines and the own checks' lines
are in runs/release-1.0-report.txt.

==================================  =============  =============
Figure                              signoff-01     release-1.0
==================================  =============  =============
Standard cells, synthesis           29,283         29,450
Standard cells, routed              40,215         41,768
Cell area, routed                   659,569 um2    667,618 um2
Setup WNS, func, slow corner        +1.221 ns      +0.872 ns
Hold WNS, fast corner               +0.054 ns      +0.064 ns
Hold WNS, func, slow corner         +0.314 ns      +0.348 ns
Setup WNS, shift, slow corner       +18.952 ns     +18.971 ns
Static drop, VDD and VSS            0.13%, 0.14%   0.13%, 0.13%
Port register skew, core_clk        146 ps         154 ps
Clock pin slew, typical             76 ps          64 ps
Worst load against its limit        99% (296 fF)   52% (33 fF of 64)
Power                               49.6 mW        49.4 mW
Mutants, all and control            28/30, 17/20   30/30, 20/20
Coverage, lines and branches        99.4%, 99.5%   99.4%, 99.4%
Wire length                         3.16 m         3.08 m
Metal5 density, with fill           no fill        40.29%
==================================  =============  =============

The worst load is the sign-off electrical check's worst pin, as a share of
its own limit. In signoff-01 it was u_vclock.s8_path_sum[4] at 296 of
300 fF. In release-1.0 it is an SRAM output (u_ts0.u_mem/A_DOUT[11]), so no
cell output reaches 52% of its 300 fF limit at the slow corner. Route-03
gives the worst three loads and slews of each run before and after the
repair margin.

Mutants: the main bench alone, as the release bars count it, catches 29
of 30 and 18 of 20. Mutants 97 (the SRAM read enable of u_ingress raised
for every valid record) and 104 (the timestamp SRAMs enabled in every
cycle) survive, and mutant 7 (a stage clock gate of u_delay enabled in
every cycle) is set aside by rule. All three change only a power-saving
enable that no port can see. With the power-saving bench, which counts
outside a release, all 30 and 20 are caught and mutant 23 (a clock gate's
test pin, which only scan mode raises) is set aside by rule. signoff-01's survivors were 4, 27, 96, 103
and 109 of its own draw. The test-mode bypass (4) is now caught by the apb
run and the two remaining power-saving enables by the power-saving bench.

Cells by cause
--------------

``make cell-causes`` on the release database, counted per stage:

=================================  ======  ======  ======  ======  =======
Cause                              place   cts     route   final   change
=================================  ======  ======  ======  ======  =======
Timing repair                      5,316   5,248   5,525   5,525   +5,525
SRAM tie cells                     2,089   2,089   2,089   2,089   +2,089
Hold buffers at scan data inputs   0       77      1,627   1,627   +1,627
Hold buffers at other ends         0       301     1,369   1,369   +1,369
Clock tree                         0       1,193   1,193   1,193   +1,193
Slew, load and fanout repair       447     330     988     988     +988
Antenna diodes                     0       0       688     688     +688
Port buffers                       530     530     530     530     +530
Hold buffers at SRAM inputs        14      257     459     459     +459
Scan lockups and buffers, ties     12      11      11      11      +9
Synthesis cells kept               27,681  27,364  27,289  27,289  -2,159
Standard cells                     36,089  37,400  41,768  41,768  +12,318
=================================  ======  ======  ======  ======  =======

Timing repair is mostly timing-driven global placement swapping the
synthesis buffers (5,869 cells at global placement). The clock tree has
1,193 cells against 1,005 in route-03. The trunk fixes of this run (49
trunk buffers resized to sg13g2_buf_4, four sites of padding on trunk
cells) came in between; the difference was not analysed further.

Own checks
----------

All passed on the routed database: the manufacturability rules on the
routed DEF and the merged GDS (MFG PASS, longest trunk wire off Metal4 and
Metal5 0.96 um, 17 tapers over entered pins), the four-state reset
simulation on the RTL and the routed netlist (three seeds each), the scan
trace and shift through all eight chains (657 to 658 flops), and the clock
report in both modes at every corner. The hand-off's checks passed: the
abstract, the GDS pins, the stand-alone constraints (worst difference
8.9 ps against 10 ps) and the timing models (worst difference 21.1 ps
against 25 ps).

Density
-------

The kit's density deck (run_drc.py --density_only) on the merged GDS of
this run reports only TM2.c: Activ 36.59%, GatPoly 22.00%, Metal1 41.95%,
Metal2 38.57%, Metal3 40.73%, Metal4 45.16%, Metal5 40.29%, TopMetal1
39.50%, TopMetal2 0%.

Not checked here: the drop against the chip's real strap positions, which
are not fixed yet, and the effect of the fill on timing, since sign-off
extracts the database without it.
