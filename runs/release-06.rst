release-06: second release 1.2 run, stopped at the own manufacturability check
=============================================================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 0c5793a, with an empty build folder and an empty HOME. It rebuilt
the base block with its spare cells from the RTL to GDS, made the
metal-only change of revision 1 on the base's final database, synthesized
the patched RTL as the reference, built the hand-off views from the
change, and ran both sign-offs side by side with ``--record``, both density
variants, the GDS comparison and the own checks on both databases. The own
manufacturability check failed on both databases, so make stopped before
the release bars and the fill timing. We ran the rest of the own checks and
both release bars by hand on the same build afterwards (section Verdicts).
Release 1.2 is not yet made: this run is not it. The RTL, the outline, the macro places, the pin order and pin
shapes, the supply grid and its feed points, the constraints, the locked
limits and the locked bench are those of release 1.1 (run release-04).

A first release 1.2 run, release-05 at commit 5784ca2 (runs/release-05.rst),
stopped at the change's sign-off, where the router had moved one net
outside the change (10 rerouted nets against 9). This run differs from it
only in the ECO stage, which now makes the change again with other spares
when a try moves a net outside it. Its base is release-05's, cell for cell.

Verdicts
--------

Both sign-offs passed:

- the base: ``SIGNOFF PASS pce: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``;
- the change: ``SIGNOFF PASS pce-eco: 30 passed; not applicable: rebuilt,
  levels, faults, record``, frozen and the five frozen goals among the
  passed (record wrote both runs' figures to runs/signoff.csv).

Both density variants (``--only drc``, each in its own folder) ended in
``SIGNOFF PARTIAL ... 0 passed; open: drc`` with ``rule/TM2.c``, the kit's
global TopMetal2 minimum, as the one open item, listed in signoff/pending
for pce-density and pce-eco-density. The GDS comparison passed (section
Base layers in the GDS), and the spare check passed.

The own manufacturability check failed on the base and on the change alike,
on one rule: ``FAIL trunk_layers 1 trunk wires off Metal4 and Metal5 longer
than 1.0 um (longest 1.34 um)``. The wire is a Metal3 run of 1.345 um at
x = 1,320.0 to 1,321.3 um, y = 485.9 um on the trunk net
``clknet_leaf_15_clock_trunk_b``, into the clock pin of
``u_matcher.u_s3_gate.u_cell_copy_10``. The route stage moves a gate whose
pin the trunk reaches off Metal4 and Metal5, a few sites along its row, for
up to three rounds. Here the gate went 2 sites east, then 2 west, back to
the place it had started from, then 2 east again, and the last round left
it there without a look. The fix (in the flow after this run, not in it):
each gate keeps the places it has tried, and a round takes a step to a
place not tried yet. On a trial of this run's base with the fix, from the
same tree, the gate went 2 sites east and then 3 west, the third
round found no pin reached off Metal4 and Metal5, and the check passed
(``pass trunk_layers 0 ... (longest 0.98 um)``, ``MFG PASS``). Placed
cells, hold buffers, timing at the router and the supply spread came out
as in this run, since the rounds come last in the route stage. That trial
was not signed off.

After make stopped, we ran the rest on the same build by hand:

- the release bars, side by side in their own folders: the base ``SIGNOFF
  PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults``
  (record 18 of 18), the change ``SIGNOFF PASS pce-eco: 31 passed; not applicable:
  rebuilt, levels, faults`` (record 18 of 18);
- the four-state reset simulation on the RTL and the base netlist, and on
  the change's netlist: passed;
- the clock report on both databases: ``CLOCK REPORT PASS`` (section Clock
  tree);
- the scan check, which failed on both netlists on the 60 spare flops,
  which it counted as scan flops on no chain (``SCAN TRACE FAIL``). The
  spare plan keeps them off the chains on purpose, and the trace now sets
  them apart by name (commit 6bee2ef). With that trace, on this run's
  netlists: 5,263 of 5,263 scan flops in 8 chains of 657 to 658, 60 spares
  kept off, and the shift through every chain passed on the base
  and on the change.

The fill timing estimate was not run.

Spare cells as placed
---------------------

The spare plan (specification, section Floorplan) gave 60 clusters, 28 in
band B, 15 in band A, 8 in the south-west block, 5 in the west column and
4 in the east strips. Each holds one ``sg13g2_nand2_1``, ``nor2_1``,
``inv_1``, ``mux2_1``, ``xor2_1``, ``a21o_1``, ``buf_4`` and
``sdfrbpq_1`` and three ``tielo``: 660 cells, 480 spares and 180 ties. The
spare check on the change's final DEF (``make own-checks-eco``,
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

The farthest spare cell stands 15.4 um from its cluster's centre (the plan
allows 20 um). The spares are 1.7% of the placed cells, and they stand
apart from the design's 37,889 placed standard cells in make cell-causes.
58 of the 60 spare flops share their leaf net with flops of the design,
and all 660 spare cells together draw 0.09 mW at the sign-off workload,
nearly all of it the flops' clock pins.

The change
----------

The patches of eco/ applied to the copy in build/eco/src without fuzz.
flow/eco_points.py found the two nets that the change needs by their
function in the base netlist: the ID select (``cmd_word_q`` zero) on one
net, ``_00830_``, and the read-load condition (core ready, no write, not
in TABLE_RESP, wherever the ID is selected) on seven, of which the script
took ``_01886_``, the one driven nearest the response register. The ECO
script took the nearest free spare of each kind by query:

=================  ===============  ======================  ==============================================
Spare              Cell             Place (um)              Use
=================  ===============  ======================  ==============================================
spare_c24_mux2     sg13g2_mux2_1    467.0, 708.8            next state of ``u_matcher.s3_events[2]``
                                                            (sequence drop) cleared while the restart
                                                            register's next state is set (S on the
                                                            restart net, A0 on the old next state, A1
                                                            left on its tie)
spare_c06_a21o     sg13g2_a21o_1    319.0, 330.8            next state of ``u_regs.resp_rdata_q[8]`` set
                                                            where the ID is selected and read data loads
                                                            (A1 ID select, A2 read load, B1 old next
                                                            state)
=================  ===============  ======================  ==============================================

The first try took the nearest mux, ``spare_c25_mux2`` at 656.6, 701.2 um,
and the router then moved a jog of ``_00681_`` in the channel between
``u_cfg`` and ``u_ts2``, as in release-05. The script found it and make
dropped the try. The second, with ``spare_c25_mux2`` passed over, took the
next nearest mux and moved no net outside the change.

It destroyed and routed again exactly the nets whose pins changed, and
the router added no other:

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

That is the change's own need: for each of the two gates, the net that
loses the register's D, the one or two nets that gain an input, the gate's
tie net and the gate's output, 4 for the mux and 5 for the AND-OR gate.
The configuration's goal of at most 9 rerouted nets is that count.

Frozen figures
--------------

The change's sign-off (``frozen`` and ``goals``), against the base's final
DEF:

==============  ======  ====
Figure          Change  Goal
==============  ======  ====
cells_added     0       0
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   9       9
==============  ======  ====

The frozen items base_layers (the same cells in the same places, fill
cells too), ports, pins, pin_order and outline all passed.

Base layers in the GDS
----------------------

``make gds-base-compare`` (build/checks/gds_base_compare.txt) compared
the base's GDS with the change's, 77 s on 4 threads:

::

   layer                    number  base shapes   ECO shapes      XOR um2
   Activ.drawing               1/0      8855934      8855934       0.0000
   Activ.filler               1/22        20371        20371       0.0000
   GatPoly.drawing             5/0      6948557      6948557       0.0000
   GatPoly.filler             5/22        13996        13996       0.0000
   Cont.drawing                6/0     12883463     12883463       0.0000
   pSD.drawing                14/0      1380832      1380832       0.0000
   DigiBnd.drawing            16/0       548066       548066       0.0000
   SRAM.drawing               25/0       489600       489600       0.0000
   NWell.drawing              31/0      1120894      1120894       0.0000
   TEXT.drawing               63/0            0            0       0.0000
   Recog.diode               99/31         1608         1608       0.0000
   prBoundary.boundary       189/4       140586       140586       0.0000
   gds_base_compare: 240 further layers of the map are empty in both
   instances                     -       140203       140203            0 differ
   BASE LAYERS PASS

Every layer outside Metal1 to TopMetal2 and their vias is compared, the
marker layers too, with the top cell's instance list. ``make gds-base-compare-test`` on the
change's GDS passed it against itself and against a metal-only copy
(80,143 Metal1 fill shapes and one via taken out), failed a copy with
``spare_c00_a21o`` moved by one site (from x = 69.60 to 70.08 um) on
Activ, GatPoly, Cont, pSD and the instance list, and stopped on a missing
file, top cell and layer map.

Timing
------

Sign-off's worst path of each mode and corner on the base
(``python3 scripts/slack_paths.py`` on the base's report):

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

and on the change:

=====  ===============  =====  ==========  =====================================  ======================================  ======
Mode   Corner           Check  Slack (ns)  Start                                  End                                     Status
=====  ===============  =====  ==========  =====================================  ======================================  ======
func   slow_1p08V_125C  setup  +0.536      u_delay.s11_profile[2]$_DFF_P_/Q       u_servo.s12_phase_corr[22]$_DFF_P_/D    pass
func   slow_1p08V_125C  hold   +0.303      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
func   typ_1p20V_25C    setup  +4.012      u_delay.s11_profile[2]$_DFF_P_/Q       u_servo.s12_rate_corr[34]$_DFF_P_/D     pass
func   typ_1p20V_25C    hold   +0.169      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
func   fast_1p32V_m40C  setup  +5.189      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_2/GATE  pass
func   fast_1p32V_m40C  hold   +0.095      u_servo.s12_offset[12]$_DFF_P_/Q       u_servo.s13_offset_short[12]$_DFF_P_/D  pass
shift  slow_1p08V_125C  setup  +19.017     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  hold   +0.303      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
shift  typ_1p20V_25C    setup  +19.156     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    hold   +0.169      u_delay.s9_phase_advance[4]$_DFF_P_/Q  u_delay.s10_phase_advance[4]$_DFF_P_/D  pass
shift  fast_1p32V_m40C  setup  +19.237     u_apb.rdata_q[19]$_DFFE_PN0P_/Q        scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  hold   +0.095      u_servo.s12_offset[12]$_DFF_P_/Q       u_servo.s13_offset_short[12]$_DFF_P_/D  pass
=====  ===============  =====  ==========  =====================================  ======================================  ======

The change moves no binding path: the worst paths are the base's, with
the same slacks except the fast corner's setup through ``ing_valid``, 2 ps
less (setup +0.536 ns at the slow corner against the
floor of +0.512, fast hold +0.095 against +0.026, slow hold +0.303 against
+0.289, shift setup +19.017 against +18.96).

Paths through the touched nets (``make eco-paths``, the hand-off
parasitics of the change at sign-off's RC), the worst of each mode and
corner:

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

Every touched net is on paths with room: the worst setup path through the
change, into the drop event register through the new mux, has +2.055 ns
at the slow corner, and the worst hold path, into ID bit 8 through the
AND-OR gate, +0.395 ns at the fast corner. build/checks-eco/eco_paths.txt
lists the worst path through each of the 7 signal nets in each mode and
corner.

Clock tree
----------

make clock-report at the slow corner's max RC, the same on the base and
the change (the change's tree is the base's):

============================  ====================  ====================
Figure                        release-04            release-06
============================  ====================  ====================
Clock pins                    5,189                 5,249 (60 spare flops)
Arrival, earliest             1.817 ns              1.872 ns
Arrival, mean                 1.878 ns              1.967 ns
Arrival, latest               2.028 ns              2.094 ns
Skew over all clock pins      0.211 ns              0.222 ns
Port register skew            84 ps                 65 ps
Clock pin slew, typical       88 ps                 66 ps
============================  ====================  ====================

Skew stays under 0.25 ns and the latest insertion under 2.262 ns.

Cells by cause
--------------

make cell-causes, each placed cell under the step that put it in, on the
base (the change adds, removes and resizes none):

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

Hold buffers come to 1,105 (1,260 in release 1.1), SRAM tie cells to
210, and the placed standard cells to 37,889 with the spares aside
(38,549 with them). The cell area is 657,392 um2, of which the spares
take 9,907 um2.

Power and static drop
---------------------

The sign-off power check's instance table of the base, grouped by
``scripts/power_groups.py`` (runs/release-06-power.csv). The spares count
in the groups of their cells, the 60 spare flops among the flops:

====================  =========================  ========================
Group (mW)            release 1.1 (release-04)   release 1.2 (release-06)
====================  =========================  ========================
SRAMs                 17.78                      17.78
Flops                 17.53                      17.60
Clock tree and gates  7.71                       8.39
Logic                 5.68                       5.57
Hold buffers          0.37                       0.31
Other buffers         2.19                       2.39
Total                 51.26                      52.04
====================  =========================  ========================

The change's power check reads 52.04 mW too. The target of 51.3 mW is not
met (signoff/pending, key power). The spares draw 0.09 mW. The clock tree
and gates take 0.68 mW more than in release 1.1, with 1,752 tree cells
against 1,729 and the balance's buffers placed for another layout; every
trial layout with the spares in read 51.8 to 52.4 mW (section Attempts).

Sign-off's static drop, the same on the base and the change: VDD 1.49 mV
(0.12%), VSS 1.77 mV (0.15%). VSS is over the 0.13% of the targets
(signoff/pending, key ir-drop). The worst point is the west end of the
VSS rail at y = 1,243.6 um, at the trunk's root buffer.

Attempts
--------

Every trial layout below is the full base flow with the spares in, from
the same placement, with sign-off's power and static drop checks on it
(``--only power,ir``) and, where given, make clock-report.

=========================================  =======  ======  =============  =============  ======  ======
Trial (base flow with the spares)          Cells    Power   VDD drop       VSS drop       Skew    Setup
=========================================  =======  ======  =============  =============  ======  ======
Diodes before the limit repair, room 1.0   38,047   51.8    1.91 (0.16%)   1.61 (0.13%)           +0.554
Diodes after it, room 1.0                  37,999   52.1    1.83 (0.15%)   1.54 (0.13%)   0.240
Diodes before, room 0.5                    38,034   52.0    1.47 (0.12%)   1.77 (0.15%)
Diodes after, room 0.5 (this run)          37,889   52.0    1.49 (0.12%)   1.77 (0.15%)   0.222   +0.536
As this run, wide budget 1.0 mV            38,866   52.4    1.51 (0.13%)   1.53 (0.13%)
As this run, also rail budget 0.9 mV       38,758   52.2    1.52 (0.13%)   1.59 (0.13%)
=========================================  =======  ======  =============  =============  ======  ======

Cells are placed standard cells with the spares aside, power in mW and
drops in mV at sign-off, skew in ns at the slow corner's max RC (make
clock-report) and setup in ns at sign-off, where they were run. The first
trial is the first layout with the spares in. The third and fourth change
only the spread's setup room, from 1.0 to 0.5 ns: at 1.0 ns the spread
held 8,442 cells for their setup slack (527 in release 1.1), the west
column's among them, and left VDD at 0.16%. Moving the antenna diodes
after the limit repair took out the buffers that the repair put on nets
of eight loads for their diode (433 fanout violations against 340). The
last two let the spread move a wide-current cell off a rail over 1.0 mV
and then every cell off a rail over 0.9 mV. Both met 0.13% on VSS, but
the timing repair after the spread then added some 900 buffers, against
the 38,000 cells of the targets, and power rose. The worst VSS point of
this run is the west end of the rail at y = 1,243.6 um, where the trunk's
root buffer (``sg13g2_buf_16``, 35 uW, fixed at the clock pin) and two
hold buffers stand on the last 38 um that one stack feeds. The root is
fixed, so no spread moves it.

What failed or went unchecked
-----------------------------

- Release 1.2 is not made. This run stopped at the own manufacturability
  check, and its scan check failed on the spares; both are fixed in the
  flow after it (commits 79826a2 and 6bee2ef) and were seen to pass on a
  trial and on this run's netlists, not in a release run. The next release
  run must show them in a clean clone.
- Both release bars passed by hand on this build, not inside make
  release, and the fill timing estimate on the base was not run.
- Power, 52.0 mW against the 51.3 mW of the base targets (signoff/pending,
  key power).
- The static drop on VSS, 1.77 mV (0.15%), against 0.13% per rail
  (signoff/pending, key ir-drop), at the fixed trunk root.
- The nets the change needs were found by function over at most 15
  registers (flow/eco_points.py). A change whose inputs depend on more
  registers needs another query or a structural one.
- A try that the router spoils is found by each net's wire length and
  code count. A change that moves a wire and leaves both the same would
  not be seen, though sign-off's frozen check counts it.
- The ECO sign-off's bench, coverage and mutants ran the patched bench;
  the power-saving bench, as before, counts only for coverage and mutants.
- TM2.c is the chip's; the IR drop rests on the assumed chip straps; the
  SRAMs' fast view is at -55 C.
