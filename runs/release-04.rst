release-04: release 1.1 from a clean clone
==========================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 36fcb55, with an empty build folder and an empty HOME. It rebuilt
the block from the RTL to GDS and the hand-off views, ran the whole
sign-off with ``--record``, the density variant pce-density and the own
checks, then the release bars, and last the fill timing estimate. The RTL,
the outline, the macro places, the pin order and pin shapes, the supply
grid and its feed points, the constraints and the locked limits are those
of release 1.0 (run release-02).

Release 1.1 was first run as release-03 at commit 330d3f4
(runs/release-03.rst), whose static drop on VSS, 0.18%, was over release
1.0's. This run differs from it in three steps of the flow: cells are moved
off the supply rails that drop most (section Static drop), the routed tree
is balanced by each gate's own buffer delay, and the hand-off SDC's
reference register is chosen from one timer session a corner.

Verdicts
--------

The sign-off: ``SIGNOFF PASS pce: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` (record wrote the run's figures to
runs/signoff.csv).

The density variant (``--only drc``, its own folder):
``SIGNOFF PARTIAL pce-density (not signed off): 0 passed; open: drc; not
run: ...`` with the one open item ``rule/TM2.c``, the kit's global
TopMetal2 minimum, listed for pce-density alone. Every other density rule
passed (doc/integration.rst, section Fill and density).

The release bars on the same build: ``SIGNOFF PASS pce: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (record: 18 of 18 items
passed). The own checks passed: manufacturability rules (MFG PASS, no
trunk wire more than 1.0 um off Metal4 and Metal5), the four-state reset
simulation on the RTL and the routed netlist, the scan shift through all
eight chains (657 to 658 flops) and the clock report. ``make handoff``
passed its checks, the interface record among them. The group lines are
in runs/release-04-report.txt.

Static drop
-----------

The cause, on release-03's database. Each Metal1 rail reaches the
TopMetal1 straps of its supply through a stack of single cuts at every
strap that it crosses, one in 40 um: one cut each of Via1 to Via4 at
20 ohm and TopVia1 at 4 ohm, 84 ohm a stack, against 12 ohm of rail
between two stacks. The stacks hold most of the drop, so a rail's drop
follows the current of the cells on its own few stacks. Solved as a
ladder of rail and stacks alone (flow/supply_spread.py) with sign-off's
instance powers, every pin's drop followed sign-off's with a correlation
of 0.99. Two things met at the worst points:

* The rails of the west column beside ``u_cfg`` and ``u_sv3`` run from
  x = 9.6 to 157.92 um and end 1.7 um short of the centre of their last
  VSS strap (x = 159.6 um), so each has three stacks (x = 39.6, 79.6 and
  119.6 um) and its last 38 um are fed from one side. The trunk buffer
  ``clkbuf_4_0__f_clock_trunk_a`` (``sg13g2_buf_16``, 42.5 uW at the
  sign-off workload) stood at that end, at x = 146 to 158, y = 1,073.5 um,
  with a gate copy's first buffer and a leaf buffer beside it: 2.11 mV, of
  which the clock cells gave 1.51 mV and the flops 0.59 mV (sign-off's
  static drop run repeated with only those cells' powers).
* Flops were packed on a few rails of the same column: at y = 1,349.5 um
  the flops alone gave 1.22 mV and the clock cells 0.53 mV (1.81 mV).

The fix. Once the block is routed, before the tree is balanced
(flow/route.tcl, ``SUPPLY_SPREAD = routed`` in flow/backend.mk), the flow
solves every rail with the current of its cells: a clock cell's from the
timer on sign-off's parasitics (scaled by 1.42), a flop's and other
logic's from release-03's means at the sign-off workload (3.33 and
0.27 uW). Cells leave every rail over 1.0 mV of that estimate for free
places up to six rows and 30 um away whose rails stay under it, flops and
logic only where their setup slack is 1 ns or more, and a clock cell of
10 uA or more only off a rail over 1.5 mV, up to three rows and 100 um.
In this run 591 cells moved: 118 flops, 472 other cells and one clock
cell, ``clkbuf_4_0__f_clock_trunk_a``, from x = 145.92 to 77.76 um and
y = 1,073.52 to 1,062.18 um, the middle of its rails. The tree is then
balanced and the timing repaired as before.

Sign-off's static drop in this run: 1.44 mV (0.12%) on VDD and 1.57 mV
(0.13%; 0.131% to three places) on VSS, against 1.56 and 1.55 mV in
release 1.0 and 1.44 and 2.11 mV in release-03. The worst VSS points are
now the port buffer ``input26482`` at the west edge (x = 11, y = 1,168
um), on the 30 um of its rail before the first stack, and the row of SRAM
input drivers and flops at y = 1,183 um (x = 1,700 to 2,020 um), 1.57 mV
each; the worst VDD point, 1.44 mV, is on the row above that one. The
estimate read the port buffer's rail under its budget, and found no free
place under the budget within reach for the cells of the row at
y = 1,183 um (1.05 mV there), so the spread left both.

Attempts that were not kept, each a trial layout from release-03's
placement with an earlier form of the step that this commit no longer
holds; the drop is sign-off's (its power and IR items), skew our own
clock measure on sign-off's max-RC extraction, and hold buffers and
placed cells ``make cell-causes``:

=============================================  ==============  =====  =====  ======
Spread                                         Drop VDD, VSS   Skew   Hold   Cells
=============================================  ==============  =====  =====  ======
Before the tree (trunk cells 3 rows, 100 um)   1.59, 1.63 mV   0.224  1,656  38,351
Before the tree (trunk cells 30 rows, 120 um)  1.47, 1.79 mV   0.209  1,800  38,246
Routed, after the balance                      1.52, 1.57 mV   0.292  1,252  38,052
Routed, before the balance, 7 clock cells      1.82, 1.70 mV   0.235  1,200  38,345
=============================================  ==============  =====  =====  ======

"Before the tree" moved flops and logic before the clock tree and clock
cells after it; "7 clock cells" moved every clock cell of 10 uA or more
off a rail over the budget. Skew in ns at the slow corner's max RC. The spreads before the tree
changed the tree that was built on them, and the balance then put 150 to
370 buffers behind the gates, which moved more ends into hold repair. A
trunk cell moved after the balance unbalanced its gates (0.292 ns), and
seven trunk cells moved before it left the balance 320 buffers and the
timing repair 600 more cells. Moving only the one trunk buffer over
1.5 mV kept the balance at 51 buffers. A budget of 0.9 mV with ten rows
moved 1,076 cells and took the placed cells to 38,449.

Clock tree
----------

``make clock-report`` on the release database, at the slow corner on
sign-off's max-RC parasitics, late arrival with the 5% derates:

===========================  ==================  ==================  ==================
Figure                       release-02          release-03          release-04
===========================  ==================  ==================  ==================
Clock pins (registers+SRAM)  5,189 (5,175 + 14)  5,189 (5,175 + 14)  5,189 (5,175 + 14)
Clock gates on the trunk     71                  265 (194 copies)    265 (194 copies)
Arrival, earliest            1.761 ns            1.797 ns            1.817 ns
Arrival, mean                1.945 ns            1.865 ns            1.878 ns
Arrival, latest              2.262 ns            2.006 ns            2.028 ns
Skew over all clock pins     0.501 ns            0.209 ns            0.211 ns
Port register skew           153 ps              60 ps               84 ps
Clock pin slew, typical      66 ps               72 ps               88 ps
===========================  ==================  ==================  ==================

The skew's cause in release 1.0 and its fix (gate copies, the balance on
sign-off's parasitics, the chains reordered by leaf) are in
runs/release-03.rst. In this run the first balance round read 1.723 to
2.028 ns (0.305 ns), after the moved trunk buffer, and two rounds of 51
buffers in all, counted by each gate's own buffer delay, brought it to
1.817 to 2.028 ns. The scan chains keep 4,027 of the 5,175 shift paths
under one leaf buffer, eight chains of 657 to 658 flops.

Cells by cause
--------------

``make cell-causes`` on the release database, counted at each stage,
against release-03 and release 1.0 (release-02) at the end:

=================================  ======  ======  ======  ======  ==========  ===========
Cause                              place   cts     route   final   release-03  release 1.0
=================================  ======  ======  ======  ======  ==========  ===========
Slew, load and fanout repair       2,269   2,001   2,314   2,314   2,313       988
Timing repair                      1,474   2,195   2,453   2,453   2,196       5,525
Clock tree (gate copies included)  0       1,678   1,729   1,729   1,708       1,193
Hold buffers at other ends         0       110     850     850     835         1,369
Hold buffers at SRAM inputs        11      89      353     353     330         459
Hold buffers at scan data inputs   0       0       57      57      42          1,627
Antenna diodes                     0       0       774     774     767         688
Other tie cells                    681     681     681     681     681         2
Port buffers                       531     531     531     531     531         530
SRAM tie cells                     210     210     210     210     210         2,089
Scan lockups, ties and buffers     5       3       3       3       3           11
Synthesis cells kept               28,202  27,853  27,853  27,853  27,853      27,289
Standard cells                     33,383  35,351  37,808  37,808  37,469      41,768
=================================  ======  ======  ======  ======  ==========  ===========

Hold buffers come to 1,260 (1,207 in release-03, 3,455 in release 1.0) and
placed cells to 37,808. The 339 cells over release-03 are the routed
timing repair (+257) of paths that the moved cells lengthened, 21 more
clock balance buffers, 53 more hold buffers, 7 more antenna diodes and
one more slew repair.

Power
-----

The sign-off power check's instance table, grouped by
``scripts/power_groups.py`` (runs/release-02-power.csv,
runs/release-03-power.csv and runs/release-04-power.csv), in mW:

====================  ========================  ==========  ========================
Group (mW)            release 1.0 (release-02)  release-03  release 1.1 (release-04)
====================  ========================  ==========  ========================
SRAMs                 17.78                     17.78       17.78
flops                 17.18                     17.52       17.53
clock tree and gates  6.78                      7.63        7.71
logic                 5.41                      5.62        5.68
hold buffers          0.77                      0.33        0.37
other buffers         2.04                      2.12        2.19
tie cells             0.00                      0.00        0.00
antenna diodes        0.00                      0.00        0.00
fill                  0.00                      0.00        0.00
Total                 49.95                     51.02       51.26
====================  ========================  ==========  ========================

The supply spread costs 0.25 mW over release-03, in longer wires of the
moved cells and the repair that followed. The total is over release 1.0's
49.9 mW and stands in signoff/pending, with release-03's three attempts:
a routed power recovery (50.86 mW, with setup down to +0.483 ns), fewer
gate copies by a 600 um span (skew 0.755 ns before routing repairs could
mend it) and by parts of at least 12 pins (51.5 mW).

Worst paths
-----------

The worst setup and hold path of each mode and corner, as the sign-off's
slack items name them (``python3 scripts/slack_paths.py
build/signoff/pce/report.json``):

=====  ===============  =====  ==========  =====================================  =======================================  ======
Mode   Corner           Check  Slack (ns)  Start                                  End                                      Status
=====  ===============  =====  ==========  =====================================  =======================================  ======
func   slow_1p08V_125C  setup  +0.601      u_tstore.s5_t3[3]$_DFF_P_/Q            u_vclock.s6_elapsed[15]$_DFF_P_/D        pass
func   slow_1p08V_125C  hold   +0.300      u_delay.s10_master_slave[2]$_DFF_P_/Q  u_delay.s9_master_slave[0]$_DFF_P_/SCD   pass
func   typ_1p20V_25C    setup  +4.088      u_ingress.s0_kind[0]$_DFF_P_/Q         u_ingress.s1_diff[63]$_DFF_P_/D          pass
func   typ_1p20V_25C    hold   +0.168      u_delay.s10_master_slave[2]$_DFF_P_/Q  u_delay.s9_master_slave[0]$_DFF_P_/SCD   pass
func   fast_1p32V_m40C  setup  +5.248      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_1/GATE   pass
func   fast_1p32V_m40C  hold   +0.085      u_vclock.s7_advance$_DFF_P_/Q          u_delay.s11_master_slave[4]$_DFF_P_/SCD  pass
shift  slow_1p08V_125C  setup  +19.004     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                        pass
shift  slow_1p08V_125C  hold   +0.300      u_delay.s10_master_slave[2]$_DFF_P_/Q  u_delay.s9_master_slave[0]$_DFF_P_/SCD   pass
shift  typ_1p20V_25C    setup  +19.151     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                        pass
shift  typ_1p20V_25C    hold   +0.168      u_delay.s10_master_slave[2]$_DFF_P_/Q  u_delay.s9_master_slave[0]$_DFF_P_/SCD   pass
shift  fast_1p32V_m40C  setup  +19.236     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                        pass
shift  fast_1p32V_m40C  hold   +0.085      u_vclock.s7_advance$_DFF_P_/Q          u_delay.s11_master_slave[4]$_DFF_P_/SCD  pass
=====  ===============  =====  ==========  =====================================  =======================================  ======

Fill at the corner RC
---------------------

``make fill-timing`` (runs/release-04-fill-timing.txt) timed the final
database with its metal fill as grounded wiring, each corner at sign-off's
RC (capacitance times 1.12 at the slow corner, 0.88 at the fast one). With
the fill in, no pin is over its Liberty or SDC slew or capacitance limit in
either mode, and the run passed. On sign-off's worst paths, in ns:

=====  ===============  =====  ========  =======  ======  ======  ========
Mode   Corner           Check  Sign-off  No fill  Fill    Change  Estimate
=====  ===============  =====  ========  =======  ======  ======  ========
func   slow_1p08V_125C  setup  0.601     0.479    0.253   -0.227  0.374
func   slow_1p08V_125C  hold   0.300     0.301    0.312   +0.011  0.311
func   fast_1p32V_m40C  setup  3.739     3.750    3.679   -0.071  3.668
func   fast_1p32V_m40C  hold   0.085     0.086    0.092   +0.006  0.091
shift  slow_1p08V_125C  setup  19.004    19.001   18.990  -0.012  18.992
shift  slow_1p08V_125C  hold   0.300     0.301    0.312   +0.011  0.311
shift  fast_1p32V_m40C  setup  19.236    19.235   19.231  -0.004  19.232
shift  fast_1p32V_m40C  hold   0.085     0.086    0.092   +0.006  0.091
=====  ===============  =====  ========  =======  ======  ======  ========

The worst slack of the fill run over all paths at the slow corner is
+0.253 ns, against +0.479 ns without fill on the same extraction. The
estimate's extraction is the router's, which reads 1.8% more capacitance
than sign-off's without fill, and the run without fill reads setup
0.121 ns worse than sign-off.

Hand-off views
--------------

The slow and fast models and parasitics are at max and min RC and the
typical ones at nominal, all extracted as sign-off extracts. Model minus
netlist at the same RC, worst hold optimism: +1.8 ps slow, +1.5 ps
typical, +0.9 ps fast, against the 10 ps bar. The hand-off SDC's reference
register, now chosen from one timer session a corner, stands 9.8 ps at
most from each corner's own pick, and the hand-off SDC agrees with the
block's within 9.8 ps on setup and 8.0 ps on hold (15 ps allowed). The pin
order and the abstract's 669 pin shapes equal interface/.

=============================  =================================  ===========
View                           File                               Bytes
=============================  =================================  ===========
Layout, with the block's fill  gds/pce_top.gds                    104,556,450
Abstract                       lef/pce_top.lef                    281,781
Timing model, slow, max RC     lib/pce_top_slow_1p08V_125C.lib    1,741,009
Timing model, typical          lib/pce_top_typ_1p20V_25C.lib      1,739,726
Timing model, fast, min RC     lib/pce_top_fast_1p32V_m40C.lib    1,753,010
Netlist                        netlist/pce_top.v                  4,687,070
Netlist with supplies          netlist/pce_top.pg.v               11,828,590
Parasitics, slow, max RC       spef/pce_top_slow_1p08V_125C.spef  45,730,585
Parasitics, typical, nominal   spef/pce_top_typ_1p20V_25C.spef    45,730,582
Parasitics, fast, min RC       spef/pce_top_fast_1p32V_m40C.spef  45,730,585
Constraints, functional        sdc/func.sdc                       5,502
Constraints, shift             sdc/shift.sdc                      2,912
Port budgets                   sdc/budgets.txt                    1,477
Pin order                      pin_order.csv                      32,138
=============================  =================================  ===========

Not met or not checked
----------------------

* Power, 51.3 mW against 49.9 mW, stands in signoff/pending.
* The static drop on VSS, 1.57 mV, is 0.13% as sign-off gives it
  (0.131% to three places) and 0.02 mV over release 1.0's 1.55 mV; on VDD
  it is 1.44 mV against 1.56 mV.
* The drop against the chip's real TopMetal2 strap positions.
* Floating fill, crosstalk, and fill on Activ and GatPoly in the timing
  estimate.
* The power-saving bench is not run at the release bars or on netlists.
