release-10: release 2.0
=======================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit de999c7, with an empty build folder and an empty HOME. It rebuilt
the block from the RTL to GDS, built the hand-off views from the final
database, ran the sign-off with ``--record``, the density variant, the own
checks and the GDS comparison's own test, then the release bars, and last
the fill timing estimate. Every step passed and make release ended with
exit status 0 after 91 minutes (beside release-09 on the same machine), so
this run is release 2.0. eco/ holds no metal change, so the ECO stage, its
sign-off and its GDS comparison stood down. The RTL is release-08's:
release 1.2's with metal revision 1 in it and the power-saving enables.
The outline, the macro places and orientations, the pin order and pin
shapes, the supply straps and their feed points, the constraints, the
locked limits and the spare plan are release 1.2's (run release-07).

Against release-08 (commit 61aed61), whose fill timing estimate failed,
the flow has three commits: the fill allowance in the routed repair
(5087fba), fewer antenna diodes on the global routes (de999c7), and a
mended tree-stage branch that this layout does not take (4d4a362). The
placement and the tree are release-08's; the routed balance and the
repairs after it differ with the routes (section Clock tree and cells). The RTL, the bench and the constraints are unchanged.

A first run, release-09, was made in the same way from commit 5087fba,
before the antenna change, beside this one. It passed every step, the
fill estimate at +0.161 ns, with sign-off's figures those of release-08
(setup +0.551 ns, hold +0.088 and +0.303 ns, 40.54 mW), but kept
38,099 placed cells against 38,000; this run is the release.

Power by unit and stage
-----------------------

Release 1.2 drew 52.04 mW on the sign-off workload. Its sign-off power
table, grouped by RTL unit and pipeline stage through the routed netlist
(``make power-units``), is the release-07 column below
(runs/release-07-power-units.csv); release-08 is the first run of the new
RTL (runs/release-08-power-units.csv), and release-10 is this run
(runs/release-10-power-units.csv). The change is this run against
release-07. A macro's row holds the macro and the cells that drive only
its pins; a register's row holds its flops, their clock gate and leaves,
and the logic that feeds only it.

===============================  ===========  ===========  ===========  ===========
Unit and stage (mW)               release-07   release-08   release-10       change
===============================  ===========  ===========  ===========  ===========
u_ingress S0                           1.624        1.635        1.662       +0.038
u_ingress S1                           2.105        2.156        2.144       +0.039
u_ingress S2                           2.758        2.787        2.783       +0.025
u_matcher S1                           0.071        0.069        0.069       -0.002
u_matcher S2                           0.095        0.098        0.099       +0.004
u_matcher S3                           1.226        1.048        1.046       -0.180
u_matcher S4                           0.920        0.900        0.896       -0.024
u_matcher S5                           0.702        0.664        0.662       -0.040
u_matcher other                        0.118        0.155        0.156       +0.037
u_tstore S3                            0.785        0.828        0.824       +0.038
u_tstore S4                            0.458        0.414        0.414       -0.044
u_tstore S5                            1.568        1.093        1.091       -0.477
u_vclock S6                            2.340        2.362        2.368       +0.028
u_vclock S7                            4.565        3.531        3.522       -1.043
u_vclock S8                            2.055        1.559        1.555       -0.500
u_delay S9                             1.724        1.148        1.138       -0.586
u_delay S10                            1.443        0.964        0.958       -0.484
u_delay S11                            1.388        1.076        1.079       -0.309
u_servo S12                            2.545        1.715        1.714       -0.831
u_servo S13                            1.201        0.981        0.980       -0.221
u_cfg (SRAM and its pins)              0.868        0.872        0.868       +0.001
u_sv0 (SRAM and its pins)              2.765        1.929        1.929       -0.836
u_sv1 (SRAM and its pins)              2.812        1.942        1.945       -0.867
u_sv2 (SRAM and its pins)              2.826        2.815        2.808       -0.018
u_sv3 (SRAM and its pins)              2.782        1.121        1.121       -1.661
u_ts0 (SRAM and its pins)              1.716        0.659        0.660       -1.056
u_ts1 (SRAM and its pins)              1.711        1.032        1.035       -0.676
u_ts2 (SRAM and its pins)              1.639        0.900        0.903       -0.736
u_ts3 (SRAM and its pins)              1.714        0.545        0.547       -1.167
u_apb other                            0.303        0.301        0.301       -0.002
u_core_rst_sync, u_apb_rst_sync        0.025        0.022        0.022       -0.004
u_regs other                           0.510        0.526        0.521       +0.011
u_result other                         0.480        0.404        0.401       -0.078
clock trunk                            1.952        2.100        2.096       +0.144
ports                                  0.091        0.063        0.071       -0.021
spare cells                            0.157        0.127        0.126       -0.031
scan lockups                           0.003        0.004        0.004       +0.000
Total                                 52.044       40.542       40.515      -11.529
===============================  ===========  ===========  ===========  ===========

The same tables by cell group (runs/release-07-power.csv,
runs/release-10-power.csv):

====================  ==========  ==========  ==========  ==========  ==========
Group                      Cells  release-07       Cells  release-10      Change
                                        (mW)                    (mW)        (mW)
====================  ==========  ==========  ==========  ==========  ==========
SRAMs                          9      17.783           9      10.670      -7.113
Flops                      5,324      17.604       5,365      15.327      -2.277
Clock tree and gates       1,823       8.385       1,600       7.550      -0.835
Logic                     24,673       5.568      24,874       4.459      -1.109
Other buffers              3,748       2.390       3,593       2.133      -0.257
Hold buffers               1,105       0.314       1,373       0.376      +0.062
Total                    140,202      52.044     140,244      40.515     -11.529
====================  ==========  ==========  ==========  ==========  ==========

Tie cells, antenna diodes and fill draw under 0.001 mW together and are
left out of the rows, not of the totals.

Under release 1.2's rules, with the workload's one record a cycle, every
stage gate was on in every cycle, since each was enabled by the valid
bit. The timestamp store enabled its four macros on every accepted
record, and the servo and sequence words were written back by every
record of an enabled client, changed or not. Of the workload's records
27% complete an exchange and 72% convert, so most stage work and most
memory cycles served records that did not use them.

Verdicts
--------

The sign-off passed, with the power and the static drop among its goals:
``SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record wrote the run's figures to runs/signoff.csv).

The density variant (``--only drc`` in its own folder) ended in
``SIGNOFF PARTIAL pce-density (not signed off): 0 passed; open: drc``,
with ``rule/TM2.c``, the kit's global TopMetal2 minimum, as its one open
item, listed in signoff/pending. Every other density rule passed.

The own checks passed (``make own-checks``): the spare check (60
clusters, 660 spares, 1.71% of 38,551 placed cells, every register
within 150 um of a whole cluster, worst 133.8 um at
``u_vclock.s7_image[34]``), the manufacturability rules on the routed DEF
and the merged GDS (``MFG PASS``; the longest trunk wire off Metal4 and
Metal5 is 0.86 um, against 1.0 um), the four-state reset simulation on the
RTL and the netlist (``XCHECK PASS``), the scan trace and shift (5,304 of
5,304 scan flops in 8 chains of 663, the 60 spare flops kept off; ``SCAN
SHIFT PASS``) and the clock report (``CLOCK REPORT PASS``). The GDS
comparison's own test passed on the base's GDS: the GDS against itself
and against a copy changed in metal alone passed, the copy with
``spare_c00_a21o`` moved by one site failed as it must on Activ, GatPoly,
Cont, pSD and the instance list, and a missing file, top cell or layer
map stopped the check.

The release bars (``--release``, in their own folder) passed: ``SIGNOFF
PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(record 18 of 18 items passed against runs/signoff.csv). The fill timing
estimate, the last step, passed (section Fill at the corner RC). The log
lines are in runs/release-10-report.txt.

Hand-off
--------

``make handoff`` built the views from the final database, with its
interface, corner, SDC, GDS and model checks passing; the pin order's 538
rows and the abstract's 669 pin shapes equal interface/:

================================  =====================================  ============
View                              File                                   Size (bytes)
================================  =====================================  ============
Layout, with the block's fill     gds/pce_top.gds                        106,022,500
Abstract                          lef/pce_top.lef                        274,893
Timing model, slow, max RC        lib/pce_top_slow_1p08V_125C.lib        1,720,396
Timing model, typical, nominal    lib/pce_top_typ_1p20V_25C.lib          1,725,169
Timing model, fast, min RC        lib/pce_top_fast_1p32V_m40C.lib        1,733,294
Netlist                           netlist/pce_top.v                      4,746,599
Netlist with supplies             netlist/pce_top.pg.v                   11,851,090
Parasitics, slow, max RC          spef/pce_top_slow_1p08V_125C.spef      47,778,892
Parasitics, typical, nominal RC   spef/pce_top_typ_1p20V_25C.spef        47,778,889
Parasitics, fast, min RC          spef/pce_top_fast_1p32V_m40C.spef      47,778,892
Constraints                       sdc/func.sdc                           5,471
Constraints                       sdc/shift.sdc                          2,916
Port budgets                      sdc/budgets.txt                        1,477
Pin order                         pin_order.csv                          32,138
Spare map                         spares.csv                             40,751
================================  =====================================  ============

Each timing model is written in a timer session with only its own corner
loaded. The models read no hold more than 2.2 ps better than the netlist
(slow; 1.7 ps typical, 0.7 ps fast, against the 10 ps bar), and the
hand-off SDC's port slacks stay within 4.9 ps of the block's (15 ps
allowed).

Changes and their gains
-----------------------

Each change follows a line of the release-07 table. The gains are the
differences of the unit rows between release-07 and trial t1, which
changed the RTL alone:

======================  ==========================================  ===========================  =========
Change                  What it does                                Line of release-07's table   Gain (mW)
======================  ==========================================  ===========================  =========
Timestamp reads         the macros read only the words that a       u_ts0 to u_ts3, 6.78;        -4.17
                        conversion uses, and the S5 capture loads   u_tstore S5, 1.57
                        only for a record that converts
Sequence word writes    written only by a Sync or a restart         u_sv3, 2.78                  -1.68
Servo word writes       phase and integrator written only by a      u_sv0 and u_sv1, 5.58        -1.69
                        Sync, an egress report, a completion or
                        a restart
Rate product            S6 to S8 load only for a record that        u_vclock S6 to S8, 8.96      -1.43
                        converts, with the rate held apart
Completion arithmetic   S9 to S13 load only for a completion, with  u_delay, u_servo and         -2.28
                        the profile zeroed before the gain          u_result, 8.78
                        products
======================  ==========================================  ===========================  =========

The changes are commit 16891b5 and its clean-up 24e52b5.

Trial t1 (runs/release-08.rst) read 41.26 mW in all, 10.78 mW under
release-07; the units that no change touched moved by +0.5 mW together
with the new placement. The clock changes of release-08 came for the cell
and hold targets and took the clock tree and gates from 8.27 mW (t1) to
7.64 mW, and this run's balance, with 44 buffers fewer, to 7.55 mW. This
run reads 40.51 mW, against the target of 45.0 mW; the fill allowance and
the diodes changed it by -0.03 mW against release-08.

Gate-on cycles by record type
-----------------------------

The power-saving bench (``make power-bench``, seed 1) counts the cycles
in which each group of gates or memory ports is on, over its 4,000-record
sustained workload (1,179 Syncs, 354 Follow_Ups, 671 egress reports and
670 Delay_Resps that did not complete, 1,095 completions, 31 dropped
stamps). With release 1.2's rules every stage gate was on for every
record, the timestamp macros for every record but the 31 dropped stamps,
and the servo and sequence word ports for every record:

==============================  =====  =====  =========  ======  ==========  ========  =======  =====  ===========
Group                           Gates  Sync   Follow_Up  Egress  Delay_Resp  Complete  Dropped  Total  Release 1.2
==============================  =====  =====  =========  ======  ==========  ========  =======  =====  ===========
Stage gates on the valid bit    18     21222  6372       12078   12060       19710     558      72000  72000
u_tstore S5                     1      1101   0          671     0           1095      0        2867   4000
u_vclock S6 to S8 arithmetic    3      3303   0          2013    0           3285      0        8601   12000
u_delay, u_servo S9 to S13      5      0      0          0       0           5475      0        5475   20000
u_result S14                    1      0      0          0       0           1095      0        1095   1095
u_matcher descriptor            1      1179   0          0       0           0         0        1179   1179
u_ts0 (t1)                      1      623    354        0       0           1095      0        2072   3969
u_ts1 (t2)                      1      1179   0          671     0           1095      0        2945   3969
u_ts2 (t3)                      1      1101   0          671     0           1095      0        2867   3969
u_ts3 (t4)                      1      0      0          0       670         1095      0        1765   3969
u_sv0 and u_sv1 port B          2      2358   0          1342    0           2190      0        5890   8000
u_sv2 port B                    1      1179   354        671     670         1095      31       4000   4000
u_sv3 port B                    1      1179   0          0       0           0         0        1179   4000
Port A reads                    5      5895   1770       3355    3350        5475      155      20000  20000
==============================  =====  =====  =========  ======  ==========  ========  =======  =====  ===========

The release 1.2 column applies release 1.2's rules to the same records; it
was not run on release 1.2's RTL. The bench held every gate and memory
enable to the specification's rule in every cycle on both seeds (93
probes, 0 enable faults). ``make power-bench-test`` forced
``u_vclock.u_s7_math_gate`` on for 100 cycles and ``u_ts2``'s enable off,
and each run failed with enable faults on that gate alone (27 and 74).
``make power-bench`` and ``make power-bench-test`` were run again in this
run's clone after the run: both seeds passed (93 probes, 1,199 results, 0
enable faults), the counts were those above, and the forced cases failed
on their gate alone with 27 and 74 faults. The RTL and the bench are
release-08's.

Review of the enables
---------------------

The enables changed the pipeline of the plan, so a reviewer who had not
written them worked cases through the requirements and the changed
specification (doc/design_review.rst, cases 29 to 37). It found the
power-saving bench still holding the old rules (serious; the bench was
rewritten), stale sizes in the specification and six flops that copied
other registers (minor; fixed), and a further saving left out (minor; not
taken, case 32). A record that reads a stage register it did not load, a
qualified enable that arrives late at its gate, scan shift and a reset in
mid-traffic with the gates off, an APB access that meets a held stage,
and the left-out memory writes were worked through with no fault, among
them in a side-by-side run of the release 1.2 and 2.0 RTL on the same
traffic (ports and every servo word equal over 140 seeds; a review run
whose files are not kept in the project).

Of 48 mutants of the new enable logic tried by hand in a scratch copy, 46
were caught. The two that survive change no port, register or enable:
the S5 capture enable without its access term, which is the same
function, and the profile left unzeroed for records that do not
complete, which changes only the toggling of the gain products. They are
listed here and have no test. Sign-off's own draw caught 30 of 30 and 20
of 20.

The floorplan
-------------

The first trials of the new RTL grew the outline by one row, to 2,636.16
x 1,757.70 um, and moved the macros and every pin: the floorplan was
derived from the synthesized netlist's band areas, and the enables added
3,531 um2 (the eight arithmetic gates, the rate held apart, the enable
logic). make handoff then failed its interface check on 538 pin order
rows and 540 pin shapes. The floorplan now comes from the band areas that
fixed it, those of release 1.2's netlist (FROZEN_BAND_AREAS), which give
release 1.2's floorplan exactly; the derivation reports the new netlist at
0.484 and 0.499 of its bands. Trials t1 to t6 of runs/release-08.rst ran
on the grown outline.

Clock tree and cells
--------------------

The tree of this run is release-08's: the same placement, 231 gate copies,
116 trunk buffers and the tree builder's leaves; the routed balance took
30 buffers, against release-08's 74, on routes that changed with the
diodes. The trials of the tree, which led to copies down to single pins
and leaf clusters of 16, are in runs/release-08.rst (section Clock tree
and cells). The trials of this run's changes, each the flow from the stage
that the change touched on release-08's placement:

=====================================  ========  =======  =====  ======  ======  ======  ======  ======
Trial                                  Balance   Hold     Power  Setup   Hold    Hold    Fill    Placed
                                       buffers   buffers  (mW)   (ns)    fast    slow    setup   cells
=====================================  ========  =======  =====  ======  ======  ======  ======  ======
release-08                             74        1,257    40.54  +0.551  +0.088  +0.303  -0.291  38,098
t11 decision fenced, placed again      509       1,380    41.35  +0.540  +0.084  +0.285  +0.224  39,106
t12 fenced, placement carried on       68        1,089    41.09  +0.215  +0.067  +0.301          38,266
t13 cone moved into band A             380                                                       39,133
t14 fill allowance, margin 0.1 ns      74        1,257    40.54  +0.551  +0.088  +0.303  +0.075  38,099
t15 fill allowance, margin 0.25 ns     74        1,257    40.54  +0.551  +0.088  +0.303  +0.161  38,099
t16 t15 with diodes within 15%         35        1,270                                           38,084
t17 t15 with diodes within 5%          30        1,373    40.51  +0.547  +0.085  +0.301  +0.213  37,891
This run, t17 at commit de999c7        30        1,373    40.51  +0.547  +0.085  +0.301  +0.213  37,891
=====================================  ========  =======  =====  ======  ======  ======  ======  ======

Setup, hold and power are sign-off's (``--only slack,parasitics,power``),
fill setup the estimate's worst with fill (make fill-timing on that
report); a blank was not measured: t12 and t13 had already failed on
the figures they have, and t16 gave way to t17. This run's final DEF is byte for byte t17's. Release-09
was t15 as a release run.

Static drop
-----------

The grid is release-08's, with the second ground stacks at the west-edge
rails (runs/release-08.rst, section Static drop):

==========================  ==================  ==================  ==================
Rail                        release-07          release-08          this run
==========================  ==================  ==================  ==================
VDD                         1.49 mV (0.124%)    1.35 mV (0.113%)    1.36 mV (0.114%)
VSS                         1.77 mV (0.148%)    1.32 mV (0.110%)    1.30 mV (0.109%)
==========================  ==================  ==================  ==================

The worst points of this run lie in band A, on VDD at (247.0, 1,186.9 um)
and on VSS at (1,221.6, 1,183.1 um).

Timing
------

Sign-off's worst path of each mode and corner (``python3
scripts/slack_paths.py`` on its report):

=====  ===============  =====  ==========  =================================  ======================================  ======
Mode   Corner           Check  Slack (ns)  Start                              End                                     Status
=====  ===============  =====  ==========  =================================  ======================================  ======
func   slow_1p08V_125C  setup  +0.547      u_cfg.u_mem/B_DOUT[22]             u_regs.table_capture_q[22]$_DFF_P_/D    pass
func   slow_1p08V_125C  hold   +0.301      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
func   typ_1p20V_25C    setup  +3.956      u_vclock.s6_diff_43[11]$_DFF_P_/Q  u_vclock.s7_path_sum[63]$_DFF_P_/D      pass
func   typ_1p20V_25C    hold   +0.165      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
func   fast_1p32V_m40C  setup  +5.038      ing_valid                          u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  hold   +0.085      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
shift  slow_1p08V_125C  setup  +18.997     u_apb.rdata_q[0]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  hold   +0.301      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
shift  typ_1p20V_25C    setup  +19.148     u_apb.rdata_q[0]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    hold   +0.165      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
shift  fast_1p32V_m40C  setup  +19.234     u_apb.rdata_q[0]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  hold   +0.085      u_ingress.s1_hw[45]$_DFF_P_/Q      u_ingress.s2_hw[45]$_DFF_P_/D           pass
=====  ===============  =====  ==========  =================================  ======================================  ======

Against the targets: setup +0.547 ns (at least +0.512), fast hold +0.085
ns (+0.026), slow hold +0.301 ns (+0.289), shift setup +18.997 ns
(+18.96). The clock report reads 0.208 ns of core_clk skew over 5,290
clock pins (limit 0.25) and insertion from 1.819 to 2.027 ns (limit
2.262) at the slow corner's max RC. Sign-off reads 92 ps of port register
skew and 76 ps of clock pin slew at the typical corner.

Cells by cause
--------------

make cell-causes (flow/cell_causes.py on this run's databases), each
placed cell under the step that put it in:

==================================  ======  ======  ======  ======  ==========
Cause                               place   cts     route   final   release-08
==================================  ======  ======  ======  ======  ==========
Synthesis cells kept                28,452  27,934  27,934  27,934  27,934
Slew, load and fanout repair        2,755   2,323   2,600   2,600   2,600
Timing repair                       1,241   2,364   2,365   2,365   2,365
Clock tree (gate copies included)   0       1,491   1,521   1,521   1,565
Antenna diodes                      0       0       649     649     928
Hold buffers at other ends          0       96      1,013   1,013   893
Hold buffers at SRAM inputs         10      78      330     330     335
Hold buffers at scan data inputs    0       0       30      30      29
Other tie cells                     706     706     706     706     706
Port buffers                        531     531     531     531     531
SRAM tie cells                      210     210     210     210     210
Scan lockups, ties and buffers      5       2       2       2       2
Standard cells                      33,910  35,735  37,891  37,891  38,098
Spare cells, apart                  660     660     660     660     660
==================================  ======  ======  ======  ======  ==========

Hold buffers come to 1,373 (target 1,500), SRAM tie cells to 210 (250),
and the placed standard cells to 37,891 with the spares aside (38,000).
Synthesis gave 29,683 cells, 233 more than release 1.2. The diodes fell
by 279 against release-08 and the hold buffers rose by 116: 419 of them
stand before the ingress input registers (364 in release-08), whose
inputs arrive at the mean clock arrival with no hold budget, and 172 before
the APB command registers that the core side loads from the held transfer
(counted by the register that each chain of hold buffers ends at). A
diode on a net is load, and some of the diodes that the global pass no
longer puts in had slowed such inputs.

Fill at the corner RC
---------------------

``make fill-timing`` times the final database with the block's metal fill
drawn in as grounded wiring (an upper bound on the capacitance that
floating fill adds) at sign-off's corner RC. It failed in release-08 with
setup at -0.291 ns at the slow corner on ``u_matcher.s2_source_hit[0]`` to
``u_matcher.s3_complete``, a path through the matcher's flag forwarding
whose cells stand on both sides of the middle SRAM row, so that four of its
nets, each of 0.25 to 0.35 pF on a drive-2 cell, run round through the
west channel (runs/release-08.rst, section Fill at the corner RC).

=====  ===============  =====  ==========  ==========  ==========  ==========
Mode   Corner           Check  release-08  release-08  this run    this run
                               no fill     fill        no fill     fill
=====  ===============  =====  ==========  ==========  ==========  ==========
func   slow_1p08V_125C  setup  +0.436      -0.291      +0.528      +0.213
func   fast_1p32V_m40C  setup  +3.893      +3.822      +3.843      +3.784
func   slow_1p08V_125C  hold   +0.277      +0.283      +0.276      +0.286
func   fast_1p32V_m40C  hold   +0.088      +0.086      +0.079      +0.089
shift  slow_1p08V_125C  setup  +18.996     +18.974     +18.996     +18.974
=====  ===============  =====  ==========  ==========  ==========  ==========

In this run the estimate passed: no pin over a slew, capacitance or
fanout limit with the fill in, every worst slack positive with fill, and
on sign-off's own worst paths setup estimated at +0.554 ns and fast hold
at +0.089 ns (runs/release-10-fill-timing.txt). The worst setup path with
fill is the matcher's completion path again, at +0.213 ns.

Two fixes went into the flow, each tried on release-08's database first
(trials in scratch clones, the flow from the stage that the change
touches, judged by sign-off's ``--only slack,parasitics,power`` in a
folder of its own, make fill-timing on that report and make cell-causes):

- The fill allowance (commit 5087fba). After the routed repairs the route
  stage extracts once more, raises the wire capacitance of every data net
  by 15% in the slow corner's parasitics (flow/fill_allowance.py; the
  clock nets keep theirs, since the tree has been balanced as it stands)
  and repairs setup to 0.25 ns on them. On release-08's parasitics that
  factor gave 7 ends under zero and -0.31 ns of worst slack, where the
  estimate with grounded fill gave 6 and -0.29 ns. With a margin of 0.1 ns
  (t14) it resized 4 cells and the estimate with fill read +0.075 ns, now
  on ``u_vclock.s6_diff_43[9]`` to ``u_vclock.s7_path_sum[63]``; with 0.25
  ns (t15) it resized 12 and read +0.161 ns. Sign-off's slacks and power
  were release-08's in both. In this run it resized 13.
- Fewer antenna diodes on the global routes (commit de999c7). The
  global-route pass put diodes on every net within 30% of the antenna rule,
  744 of release-08's 928; the rounds on the detailed routes and the check
  that reads as sign-off does add those that the routed wires need. Within
  5% (t17, on t15's flow) the passes put in 503 and 146 (649 in all), and
  the placed cells came to 37,891, under release 2.0's 38,000, with no pin
  over the ratio at sign-off. Within 15% (t16) they put in 739 and the
  placed cells came to 38,084.

Three placement fixes for the same path were tried first and left out.
Each held the matcher's S3 decision (its completion, kind, advance,
timestamp access and write, events, sequence word, generation, restart and
image flag registers, the source hits of S2, and the 662 cells of their
fan-in cone short of other registers) in band A:

- t11, a fence over band A, 155 um wide at half density, centred on the
  cone's median place, for a second global placement from scratch, taken
  off before legalization. The estimate with fill passed (+0.224 ns), but
  the new placement moved the clock gates and their registers: 294 gate
  copies against 231, a tree whose balance took 509 buffers against 74,
  39,106 placed cells, and sign-off's hold at the slow corner fell to
  +0.285 ns, under the target of +0.289.
- t12, the same fence with the second placement going on from the first:
  the wire length rose 8% and sign-off's setup fell to +0.215 ns.
- t13, no second placement: the 522 cells of the cone that lay outside
  band A moved into it at their own places across the core, for the
  legalizer to spread. The tree's balance took 380 buffers and the block
  39,133 placed cells.

The fence trials also met a fault of the tree stage: a clock gate held on
by a tie cell was split into copies, and the copy's enable could not join
the tie's net, which the stitch marks dont_touch (ODB-0373). Commit
4d4a362 mends it; no gate of release-08's or this run's layout takes that
branch.

What is open or went unchecked
------------------------------

- The kit's global TopMetal2 density (TM2.c) is the chip's to meet
  (signoff/pending).
- The IR figure rests on the assumed TopMetal2 strap positions, and the
  SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is our grounded-fill estimate on the
  router's extraction, not a sign-off figure; the fill allowance's factor
  was fitted on release-08 alone.
- The gate-on counts under release 1.2's rules apply those rules to this
  workload's records; release 1.2's RTL was not run.
- The review's side-by-side run is not kept in the project, and two hand
  mutants of the enable logic survive with no test (section Review of the
  enables).
- Trials t11 to t17 ran in scratch clones; their figures are the ones
  named above, and t12, t13 and t16 were not signed off.
