release-07: release 1.2 from a clean clone
==========================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5e176d4, with an empty build folder and an empty HOME. It rebuilt
the base block with its spare cells from the RTL to GDS, made the
metal-only change of revision 1 on the base's final database, synthesized
the patched RTL as the reference, built the hand-off views from the
change, ran both sign-offs side by side with ``--record``, both density
variants, the GDS comparison and the own checks on both databases, then
both release bars side by side, and last the fill timing estimate on the
base. The RTL, the outline, the macro places, the pin order and pin
shapes, the supply grid and its feed points, the constraints, the locked
limits and the locked bench are those of release 1.1 (run release-04).

Two earlier release 1.2 runs stopped short (runs/release-05.rst and
runs/release-06.rst). This run differs from release-06 in two steps only:
a gate moved for trunk access keeps the places it has tried (commit
79826a2), and the scan trace sets the spare flops apart (commit 6bee2ef).
The trunk access came out as on release-06's trial: the gate
``u_matcher.u_s3_gate.u_cell_copy_10`` went 2 sites east and then 3 west,
and the third round found no trunk pin reached off Metal4 and Metal5.
Placed cells, hold buffers and timing are release-06's.

Verdicts
--------

Release 1.2 is this run. Both sign-offs, side by side, passed:

- the base: ``SIGNOFF PASS pce: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``;
- the change: ``SIGNOFF PASS pce-eco: 30 passed; not applicable: rebuilt,
  levels, faults, record``, frozen and the five frozen goals among the
  passed (record wrote both runs' figures to runs/signoff.csv).

Both density variants (``--only drc``, each in its own folder) ended in
``SIGNOFF PARTIAL pce-density (not signed off): 0 passed; open: drc`` and
``SIGNOFF PARTIAL pce-eco-density (not signed off): 0 passed; open: drc``,
each with ``rule/TM2.c``, the kit's global TopMetal2 minimum, as its one
open item, listed in signoff/pending for pce-density and pce-eco-density.
Every other density rule passed.

The own checks passed on both databases (``make own-checks`` and ``make
own-checks-eco``): the spare check against the plan, the manufacturability
rules (``MFG PASS``; the longest trunk wire off Metal4 and Metal5 is
0.98 um, against 1.0 um), the four-state reset simulation on the RTL and
each netlist (``XCHECK PASS``), the scan trace and shift (5,263 of 5,263
scan flops in 8 chains of 657 to 658, the 60 spare flops kept off;
``SCAN SHIFT PASS``) and the clock report (``CLOCK REPORT PASS``). The
GDS comparison passed and its bad-input cases failed as they must
(section Base layers in the GDS).

The release bars, side by side, each in its own folder:

- the base: ``SIGNOFF PASS pce: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`` (record 18 of 18 items passed);
- the change: ``SIGNOFF PASS pce-eco: 31 passed; not applicable: rebuilt,
  levels, faults`` (record 18 of 18 items passed).

The fill timing estimate ran last and passed. make release took 141
minutes. The group lines are in runs/release-07-report.txt.

Spare cells as placed
---------------------

The spare plan (specification, section Floorplan) gave 60 clusters, 28 in
band B, 15 in band A, 8 in the south-west block, 5 in the west column and
4 in the east strips. Each holds one ``sg13g2_nand2_1``, ``nor2_1``,
``inv_1``, ``mux2_1``, ``xor2_1``, ``a21o_1``, ``buf_4`` and
``sdfrbpq_1`` and three ``tielo``: 660 cells, 480 spares and 180 ties.
The spare check on the change's final DEF (``make own-checks-eco``,
build/checks-eco/spares.txt) read:

::

   PASS  plan reaches 150 um with a cluster of nand2, nor2, inv, mux2, xor2, a21o, buf4, flop
   PASS  60 clusters with every kind of the plan, 660 spares [] []
   PASS  every spare is placed and fixed []
   PASS  every spare within 20 um of its cluster's centre []
   PASS  every spare input on a tie cell of its own cluster []
   PASS  no spare output drives a net [] but the 2 that the change used
   PASS  660 spares are 1.71% of 38549 placed cells (limit 2%)
   PASS  every register within 150 um of a whole cluster, worst 135.7 um at u_regs.table_index_q[4]$_DFF_PN0_
   PASSED: 0 checks failed

The spares are 1.71% of the 38,549 placed cells, and they stand apart
from the design's 37,889 placed standard cells in make cell-causes.

The change
----------

The patches of eco/ applied to the copy in build/eco/src without fuzz.
flow/eco_points.py found the two nets that the change needs by their
function in the base netlist: the ID select (``cmd_word_q`` zero),
``_00830_``, and the read-load condition, ``_01886_``, the one of its
seven nets driven nearest the response register. The ECO script took the
nearest free spare of each kind by query. Its first try took
``spare_c25_mux2``, and the router then moved a jog of ``_00681_``
outside the change, as in release-05 and release-06; the stage dropped
that try, and the second, with ``spare_c25_mux2`` passed over, moved no
other net:

=================  ===============  ======================  ==============================================
Spare              Cell             Place (um)              Use
=================  ===============  ======================  ==============================================
spare_c24_mux2     sg13g2_mux2_1    467.0, 708.8            next state of ``u_matcher.s3_events[2]``
                                                            (sequence drop) cleared while the restart
                                                            register's next state is set
spare_c06_a21o     sg13g2_a21o_1    319.0, 330.8            next state of ``u_regs.resp_rdata_q[8]`` set
                                                            where the ID is selected and read data loads
=================  ===============  ======================  ==============================================

It destroyed and routed again exactly the nets whose pins changed:

=======================  ====  ==============================================
Net                      Pins  Why
=======================  ====  ==============================================
net32926                 2     old next state of the drop event, now the
                               mux's A0 instead of the flop's D
_03387_                  6     the restart net, one load more (mux S)
eco_seq_drop_gated       2     new, mux X to the flop's D
spare_c24_tied0          7     tie net, lost the mux's A0 and S
_02054_                  2     old next state of ID bit 8, now the AND-OR
                               gate's B1
_00830_                  6     ID select, one load more (A1)
_01886_                  6     read load, one load more (A2)
eco_id_revision_bit8     2     new, AND-OR X to the flop's D
spare_c06_tied1          6     tie net, lost the gate's three inputs
=======================  ====  ==============================================

For each gate that is the net that loses the register's D, the one or two
nets that gain an input, the gate's tie net and the gate's output: 4 for
the mux and 5 for the AND-OR gate, 9 in all, the goal of signoff/pce-eco.toml
(derived in runs/release-06.rst, section The change).

Frozen figures
--------------

The change's sign-off (items ``frozen`` and ``goals``), against the base's
final DEF:

==============  ======  ====
Figure          Change  Goal
==============  ======  ====
cells_added     0       0
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   9       9
==============  ======  ====

The frozen items base_layers, ports, pins, pin_order and outline passed
with 0 changes each.

Base layers in the GDS
----------------------

``make gds-base-compare`` (build/checks/gds_base_compare.txt) compared
the base's GDS with the change's, every layer of the kit's map outside
Metal1 to TopMetal2 and their vias, marker layers too, and the top cell's
instance list:

::

   layer                    number  base shapes   ECO shapes      XOR um2
   Activ.drawing               1/0      8855931      8855931       0.0000
   Activ.filler               1/22        20371        20371       0.0000
   GatPoly.drawing             5/0      6948556      6948556       0.0000
   GatPoly.filler             5/22        13996        13996       0.0000
   Cont.drawing                6/0     12883455     12883455       0.0000
   pSD.drawing                14/0      1380830      1380830       0.0000
   DigiBnd.drawing            16/0       548066       548066       0.0000
   SRAM.drawing               25/0       489600       489600       0.0000
   NWell.drawing              31/0      1120893      1120893       0.0000
   TEXT.drawing               63/0            0            0       0.0000
   Recog.diode               99/31         1608         1608       0.0000
   prBoundary.boundary       189/4       140585       140585       0.0000
   gds_base_compare: 240 further layers of the map are empty in both
   instances                     -       140202       140202            0 differ
   gds_base_compare: 101.0 s on 4 threads
   BASE LAYERS PASS

The comparison took 101 s on 4 threads. ``make gds-base-compare-test``
on the change's GDS, in the same run, passed it against itself and
against a metal-only copy (80,143 Metal1 fill shapes and one via taken
out), failed a copy with ``spare_c00_a21o`` moved by one site (from
x = 69.60 to 70.08 um) on Activ, GatPoly, Cont, pSD and the instance list,
and stopped on a missing file, top cell and layer map.

Timing
------

Sign-off's worst path of each mode and corner (``python3
scripts/slack_paths.py`` on each report). The base and the change give
the same table to the picosecond:

=====  ===============  =====  ==========  =====================================  ======================================  ======
Mode   Corner           Check  Slack (ns)  Start                                  End                                     Status
=====  ===============  =====  ==========  =====================================  ======================================  ======
func   slow_1p08V_125C  setup  +0.536      u_delay.s11_profile[2]$_DFF_P_/Q       u_servo.s12_phase_corr[22]$_DFF_P_/D    pass
func   slow_1p08V_125C  hold   +0.303      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
func   typ_1p20V_25C    setup  +4.012      u_delay.s11_profile[2]$_DFF_P_/Q       u_servo.s12_rate_corr[34]$_DFF_P_/D     pass
func   typ_1p20V_25C    hold   +0.169      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
func   fast_1p32V_m40C  setup  +5.191      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_2/GATE  pass
func   fast_1p32V_m40C  hold   +0.095      u_servo.s12_offset[12]$_DFF_P_/Q       u_servo.s13_offset_short[12]$_DFF_P_/D  pass
shift  slow_1p08V_125C  setup  +19.017     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  hold   +0.303      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
shift  typ_1p20V_25C    setup  +19.156     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    hold   +0.169      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
shift  fast_1p32V_m40C  setup  +19.237     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  hold   +0.095      u_servo.s12_offset[12]$_DFF_P_/Q       u_servo.s13_offset_short[12]$_DFF_P_/D  pass
=====  ===============  =====  ==========  =====================================  ======================================  ======

Against the base floors: setup +0.536 ns (floor +0.512), fast hold
+0.095 ns (+0.026), slow hold +0.303 ns (+0.289), shift setup +19.017 ns
(+18.96), for the base and the change alike.

Paths through the touched nets (``make eco-paths``, the hand-off
parasitics of the change at sign-off's RC; build/checks-eco/eco_paths.txt
lists the worst path through each of the 7 signal nets in each mode and
corner), the worst of each mode and corner:

=====  ===============  =====  ========  ==========  ====================================  ================================
Mode   Corner           Check  Net       Slack (ns)  Start                                 End
=====  ===============  =====  ========  ==========  ====================================  ================================
func   slow_1p08V_125C  setup  net32926  +2.055      u_ingress.s2_sv_hit$_DFF_P_/Q         u_matcher.s3_events[2]$_DFF_P_/D
func   slow_1p08V_125C  hold   _02054_   +1.245      u_regs.table_capture_q[8]$_DFF_P_/Q   u_regs.resp_rdata_q[8]$_DFF_P_/D
func   fast_1p32V_m40C  setup  net32926  +6.956      u_matcher.s2_source_hit[0]$_DFF_P_/Q  u_matcher.s3_events[2]$_DFF_P_/D
func   fast_1p32V_m40C  hold   _02054_   +0.395      u_regs.table_capture_q[8]$_DFF_P_/Q   u_regs.resp_rdata_q[8]$_DFF_P_/D
shift  slow_1p08V_125C  setup  net32926  +32.055     u_ingress.s2_sv_hit$_DFF_P_/Q         u_matcher.s3_events[2]$_DFF_P_/D
shift  slow_1p08V_125C  hold   _02054_   +1.245      u_regs.table_capture_q[8]$_DFF_P_/Q   u_regs.resp_rdata_q[8]$_DFF_P_/D
shift  fast_1p32V_m40C  setup  net32926  +36.956     u_matcher.s2_source_hit[0]$_DFF_P_/Q  u_matcher.s3_events[2]$_DFF_P_/D
shift  fast_1p32V_m40C  hold   _02054_   +0.395      u_regs.table_capture_q[8]$_DFF_P_/Q   u_regs.resp_rdata_q[8]$_DFF_P_/D
=====  ===============  =====  ========  ==========  ====================================  ================================

The worst setup path through the change, into the drop event register
through the new mux, has +2.055 ns at the slow corner, and the worst hold
path, into ID bit 8 through the AND-OR gate, +0.395 ns at the fast
corner.

Clock tree
----------

make clock-report at the slow corner's max RC, on the base and on the
change alike (the change's tree is the base's):

============================  ====================  ======================
Figure                        release-04            release-07
============================  ====================  ======================
Clock pins                    5,189                 5,249 (60 spare flops)
Arrival, earliest             1.817 ns              1.872 ns
Arrival, mean                 1.878 ns              1.967 ns (change 1.966)
Arrival, latest               2.028 ns              2.094 ns
Skew over all clock pins      0.211 ns              0.222 ns
Port register skew            84 ps                 65 ps
Clock pin slew, typical       88 ps                 66 ps
============================  ====================  ======================

Skew stays under 0.25 ns and the latest insertion under 2.262 ns (``skew
0.2220 ns, limit 0.250 ns: within``, ``insertion 2.0936 ns, limit 2.262
ns: within``, ``CLOCK REPORT PASS`` on both databases). The port register
skew is sign-off's (item clocks, 0.065 ns at the slow corner) and the slew
sign-off's too (66.3 ps).

Cells by cause
--------------

make cell-causes (flow/cell_causes.py on this run's databases), each
placed cell under the step that put it in, on the base (the change adds,
removes and resizes none):

==================================  ======  ======  ======  ======  ==========
Cause                               place   cts     route   final   release-04
==================================  ======  ======  ======  ======  ==========
Synthesis cells kept                28,018  27,708  27,464  27,464  27,853
Slew, load and fanout repair        2,256   2,074   2,775   2,775   2,314
Timing repair                       1,576   2,283   2,564   2,564   2,453
Clock tree (gate copies included)   0       1,522   1,752   1,752   1,729
Antenna diodes                      0       0       804     804     774
Hold buffers at other ends          0       141     745     745     850
Hold buffers at SRAM inputs         11      93      309     309     353
Hold buffers at scan data inputs    0       0       51      51      57
Other tie cells                     681     681     681     681     681
Port buffers                        531     531     531     531     531
SRAM tie cells                      210     210     210     210     210
Scan lockups, ties and buffers      5       3       3       3       3
Standard cells                      33,288  35,246  37,889  37,889  37,808
Spare cells, apart                  660     660     660     660     0
==================================  ======  ======  ======  ======  ==========

Hold buffers come to 1,105 (target 1,500), SRAM tie cells to 210 (250),
and the placed standard cells to 37,889 with the spares aside (38,000;
38,549 with them). The cell area is 657,392 um2, of which the spares take
9,907 um2.

Power and static drop
---------------------

The sign-off power check's instance table of the base, grouped by
``scripts/power_groups.py`` (runs/release-07-power.csv). The spares count
in the groups of their cells, the 60 spare flops among the flops:

====================  =========================  ========================
Group (mW)            release 1.1 (release-04)   release 1.2 (release-07)
====================  =========================  ========================
SRAMs                 17.78                      17.78
Flops                 17.53                      17.60
Clock tree and gates  7.71                       8.38
Logic                 5.68                       5.57
Hold buffers          0.37                       0.31
Other buffers         2.19                       2.39
Total                 51.26                      52.04
====================  =========================  ========================

The change's power check reads 52.04 mW too. The target of 51.3 mW is not
met (signoff/pending, key power; section Power attempts). The 60 spare
flops draw 0.09 mW, nearly all of it at their clock pins.

Sign-off's static drop, the same on the base and the change: VDD 1.49 mV
(0.124%), VSS 1.77 mV (0.148%), both at the trunk's root buffer
``clock_trunk_root`` at the west end of its rails (x = 18 um, y = 1,244
to 1,247 um). VSS is over the 0.13% of the targets (signoff/pending, key
ir-drop, with the three attempts of runs/release-06.rst).

Power attempts
--------------

The cause, read from the power check's instance tables of this run and of
release 1.1's layout, rebuilt at commit 36fcb55 to the final database
(flow to GDS at 4 threads, then ``signoff run --only power``, which gave
51.262 mW as release-04 did). The clock tree and gates draw 0.67 mW more
than in release 1.1, and two steps give it:

* The tree builder picks the cells that drive the sink clusters from the
  library. For release 1.1 it took inverters for most leaves (541
  ``sg13g2_inv_4``, 197 ``inv_2``, 55 ``inv_8``; 119 ``buf_4`` and 60
  ``buf_8``). With the spares in, it took buffers (482 ``buf_4``, 202
  ``buf_8``, 77 ``buf_2``; 94 ``inv_4``): 0.53 mW more in the leaves,
  while the levels above them came out 0.40 mW cheaper.
* The routed balance took 230 buffers of drive 4 (0.51 mW) where release
  1.1 took 51 (0.14 mW). Its first round gave 114, against 50. The rest
  came as its aim moved: a gate that a round left less than half a step
  past the latest pin stays, and the others are balanced against it, so
  the aim went from 2.042 to 2.065 and 2.093 ns and rounds 2 to 4 added
  117 more.

Three attempts, each the base flow from this run's placement with the
settings below, judged by sign-off's ``--only power,slack`` (and ``ir``
where given) and make cell-causes. The attempts were first run as edits
to the flow; commit 6a1a041 makes them settings, and at that commit each
attempt's settings give the attempt's final DEF again and the defaults
give this run's, byte for byte (make final, 4 threads):

=============================================  =========  ======  ========  ==========  ==========  =======  ===========  ==============
Trial (base flow with the spares)              Balance    Power   Setup     Hold fast   Hold slow   Hold     Placed       Drop VDD, VSS
                                               buffers    (mW)    (ns)      (ns)        (ns)        buffers  cells        (%)
=============================================  =========  ======  ========  ==========  ==========  =======  ===========  ==============
This run                                       230        52.04   +0.536    +0.095      +0.303      1,105    37,889       0.124, 0.148
1. Balance aim held (CLOCK_BALANCE_AIM=first)  118        51.81   +0.536    +0.056      +0.302      1,098    37,771       not run
2. As 1, inverter leaves (CTS_LEAF_CELLS)      195        51.37   +0.533    +0.083      +0.300      1,439    37,857       0.127, 0.142
3. As 2, balance buffers of drive 2            200        51.43   +0.914    +0.058      +0.302      1,507    38,662       0.127, 0.149
=============================================  =========  ======  ========  ==========  ==========  =======  ===========  ==============

Attempt 2 sets ``CTS_LEAF_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8``;
attempt 3 also ``CLOCK_BALANCE_BUFFER = sg13g2_buf_2``, since a balance
buffer drives only its gate's own short net. The best, attempt 2, draws
51.37 mW, 0.07 mW over the target: its clock tree and gates take 7.88 mW,
its hold buffers 0.41 mW (1,439, against 1,105), as the inverter tree's
first balance round was wider (0.321 ns against 0.313). Its skew is
0.229 ns and its insertion 1.857 to 2.086 ns (make clock-report), and its
manufacturability check passed. Attempt 3's balance buffers drew 0.15 mW
less than attempt 2's, but the routed timing repair after them put in
2,953 cells against 2,222, and the hold repair 68 more buffers, which
took the placed cells over 38,000 and the hold buffers over 1,500. The inverter leaves alone, with the moving aim, did not converge:
the balance took 297 buffers and ended at 0.466 ns of skew with the
latest pin at 2.374 ns, and that trial was not timed. None of the attempts was taken
to a whole sign-off, and this run keeps the flow of its commit.

Fill at the corner RC
---------------------

``make fill-timing`` (runs/release-07-fill-timing.txt) timed the base's
final database with its metal fill as grounded wiring, each corner at
sign-off's RC. With the fill in, no pin is over its Liberty or SDC slew or
capacitance limit in either mode, and the run passed. On sign-off's worst
paths, in ns:

=====  ===============  =====  ========  =======  ======  ======  ========
Mode   Corner           Check  Sign-off  No fill  Fill    Change  Estimate
=====  ===============  =====  ========  =======  ======  ======  ========
func   slow_1p08V_125C  setup  0.536     0.443    0.321   -0.122  0.414
func   slow_1p08V_125C  hold   0.303     0.315    0.317   +0.002  0.305
func   fast_1p32V_m40C  setup  3.784     3.784    3.750   -0.034  3.750
func   fast_1p32V_m40C  hold   0.095     0.098    0.097   -0.001  0.094
shift  slow_1p08V_125C  setup  19.017    19.015   19.009  -0.006  19.011
shift  slow_1p08V_125C  hold   0.303     0.315    0.317   +0.002  0.305
shift  fast_1p32V_m40C  setup  19.237    19.236   19.234  -0.002  19.235
shift  fast_1p32V_m40C  hold   0.095     0.098    0.097   -0.001  0.094
=====  ===============  =====  ========  =======  ======  ======  ========

The worst slack of the fill run over all paths at the slow corner is
+0.310 ns, against +0.434 ns without fill on the same extraction. The
estimate was run on the base; the change's fill differs only around its
9 rerouted nets.

Hand-off views
--------------

``make handoff`` built the views from the change's final database. The
slow and fast models and parasitics are at max and min RC and the typical
ones at nominal, all extracted as sign-off extracts, and each model is
written in a timer session with only its own corner loaded. Model minus
netlist at the same RC, most optimistic hold: +2.5 ps slow, +1.5 ps
typical, +1.3 ps fast, against the 10 ps bar (``model check ... PASS`` at
each corner). The hand-off SDC agrees with the block's within 2.8 ps of
port slack (15 ps allowed). The pin order (538 rows) and the abstract's
669 pin shapes equal interface/ (``interface check PASS``), and the GDS's
540 labels match the DEF's pins (``gds check PASS``).

=============================  =================================  ===========
View                           File                               Bytes
=============================  =================================  ===========
Layout, with the block's fill  gds/pce_top.gds                    105,731,718
Abstract                       lef/pce_top.lef                    290,641
Timing model, slow, max RC     lib/pce_top_slow_1p08V_125C.lib    1,742,916
Timing model, typical          lib/pce_top_typ_1p20V_25C.lib      1,747,968
Timing model, fast, min RC     lib/pce_top_fast_1p32V_m40C.lib    1,749,725
Netlist                        netlist/pce_top.v                  4,745,983
Netlist with supplies          netlist/pce_top.pg.v               11,847,974
Parasitics, slow, max RC       spef/pce_top_slow_1p08V_125C.spef  46,521,080
Parasitics, typical, nominal   spef/pce_top_typ_1p20V_25C.spef    46,521,077
Parasitics, fast, min RC       spef/pce_top_fast_1p32V_m40C.spef  46,521,080
Constraints, functional        sdc/func.sdc                       5,496
Constraints, shift             sdc/shift.sdc                      2,912
Port budgets                   sdc/budgets.txt                    1,477
Pin order                      pin_order.csv                      32,138
Spare map                      spares.csv                         40,771
=============================  =================================  ===========

What failed or went unchecked
-----------------------------

- Power, 52.0 mW against the 51.3 mW of the base targets
  (signoff/pending, key power); the best attempt read 51.37 mW.
- The static drop on VSS, 1.77 mV (0.148%), against 0.13% per rail
  (signoff/pending, key ir-drop), at the fixed trunk root.
- The nets the change needs were found by function over at most 15
  registers (flow/eco_points.py). A change whose inputs depend on more
  registers needs another query or a structural one.
- A try that the router spoils is found by each net's wire length and
  code count. A change that moved a wire and left both the same would not
  be seen, though sign-off's frozen check counts it.
- The ECO sign-off's bench, coverage and mutants ran the patched bench;
  the power-saving bench, as before, counts only for coverage and mutants.
- TM2.c is the chip's; the IR drop rests on the assumed chip straps; the
  SRAMs' fast view is at -55 C.
