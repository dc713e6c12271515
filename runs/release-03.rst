release-03: release 1.1 from a clean clone
==========================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 330d3f4, with an empty build folder and an empty HOME. It rebuilt
the block from the RTL to GDS and the hand-off views, ran the whole
sign-off with ``--record``, the density variant pce-density and the own
checks, then the release bars, and last the fill timing estimate. The RTL,
the outline, the macro places, the pin order and pin shapes, the supply
grid and its feed points, the constraints and the locked limits are those
of release 1.0 (run release-02); ``make handoff`` checked the pin order and
the abstract's pin shapes against interface/.

Verdicts
--------

The sign-off: ``SIGNOFF PASS pce: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` (record wrote 16 figures to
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
in runs/release-03-report.txt.

The skew and its cause
----------------------

On release-02's routed database, timed at the slow corner on sign-off's
own max-RC parasitics, the late arrival at the 5,189 ``core_clk`` pins
(5,175 register clock pins and 14 SRAM clock pins) ran from 1.761 ns at
``u_ts0``'s SRAM to 2.262 ns at a flop behind ``u_delay.u_s9_gate``:
0.501 ns. Three causes added up.

* The gate trees spanned the bands. Each of the 71 clock gates drove all
  its registers from one place, and the registers of one pipeline stage
  lie along most of a band. ``u_delay.u_s9_gate`` fed 234 flops from
  x = 510 to 2,386 um through one ``sg13g2_buf_16`` that drove 2,691 um
  of default-width wire, and its own pins spread from 1.936 to 2.262 ns
  (0.326 ns). Of the twenty largest gates, six spread over 0.1 ns
  (``u_ingress.u_s2_gate``, 503 flops, 0.173 ns).
* The trunk balanced those trees with delay. The gate inputs were reached
  after 3 (``u_ingress.u_s1_gate``, 353 flops) to 11 trunk buffers (the
  SRAM gates, one pin each), at 0.706 to 1.867 ns. The deep leaf trees
  carry long resistive wires and the padded branches carry cell delay, so
  they move apart as the wire RC grows: the same tree read 0.450 ns of
  skew at nominal RC and 0.501 ns at max RC.
* The flow balanced and repaired on the router's own extraction, which
  read the tree faster than sign-off does: 0.297 ns of skew (1.672 to
  1.969 ns) at nominal RC, where sign-off's extraction gave 0.450 ns. The
  database holds a tenth of the kit's resistance per via cut, and the
  router's extraction with the kit's cut resistances still read 0.388 ns.

The fix
-------

* Every gate whose pins span more than 400 um is copied, halving its pins
  along the longer side until each part fits (flow/backend.mk,
  ``CLOCK_GATE_SPAN``). 194 copies make 265 gates, and the double-width
  trunk on Metal4 and Metal5 now carries the clock across the bands to
  265 gate inputs.
* After detailed routing the design is extracted as sign-off extracts it
  (flow/extract.tcl, OpenROAD's extractor with the kit's rules and cut
  resistances), timed at max RC at the slow corner and min RC at the fast
  one, and every gate whose earliest pin lies more than 0.17 ns before the
  latest gets clock buffers behind its output. In this run the first round read 1.719 to 2.006 ns (0.286 ns), and one
round of 30 buffers brought it to 1.796 to 2.006 ns.
* Setup, hold and the slew and load limits are repaired on those same
  parasitics, so the SRAMs' extra 0.1 ns of hold margin of release 1.0 is
  gone, and hold before routing is repaired only where it misses by more
  than 50 ps.

``make clock-report`` on the release database, at the slow corner on
sign-off's max-RC parasitics, late arrival with the 5% derates:

==========================  ===================  ===================
Figure                      release-02           release-03
==========================  ===================  ===================
Clock pins (registers+SRAM) 5,189 (5,175 + 14)   5,189 (5,175 + 14)
Clock gates on the trunk    71                   265 (194 copies)
Arrival, earliest           1.761 ns             1.797 ns
Arrival, mean               1.945 ns             1.865 ns
Arrival, latest             2.262 ns             2.006 ns
Skew over all clock pins    0.501 ns             0.209 ns
Port register skew          153 ps               60 ps
Clock pin slew, typical     66 ps                72 ps
==========================  ===================  ===================

The clock report now fails over 0.25 ns of skew or 2.262 ns of insertion
at that corner. The hold buffers that release 1.0 put at scan data inputs
(1,627) came from chains stitched across clock buffers: the chains are now
reordered leaf by leaf once the tree stands, so 4,027 of the 5,175 shift
paths start and end under one leaf buffer, and 42 hold buffers stand at
scan data inputs.
Cells by cause
--------------

``make cell-causes`` on the release database, counted at each stage,
against release 1.0 (release-02) at the end:

=================================  =====  =====  =====  =====  ===========
Cause                              place  cts    route  final  release 1.0
=================================  =====  =====  =====  =====  ===========
Slew, load and fanout repair       2,269  2,001  2,313  2,313  988
Timing repair                      1,474  2,195  2,196  2,196  5,525
Clock tree (gate copies included)  0      1,678  1,708  1,708  1,193
Hold buffers at other ends         0      110    835    835    1,369
Hold buffers at SRAM inputs        11     89     330    330    459
Hold buffers at scan data inputs   0      0      42     42     1,627
Antenna diodes                     0      0      767    767    688
Other tie cells                    681    681    681    681    2
Port buffers                       531    531    531    531    530
SRAM tie cells                     210    210    210    210    2,089
Scan lockups, ties and buffers     5      3      3      3      11
Synthesis cells kept               28,202 27,853 27,853 27,853 27,289
Standard cells                     33,383 35,351 37,469 37,469 41,768
=================================  =====  =====  =====  =====  ===========

Hold buffers come to 1,207 (3,455 in release 1.0). Timing repair is now
mostly the clock tree stage's setup repair: the placer no longer buffers
for timing on its own (5,869 cells in release 1.0, nearly all of them
swapped synthesis buffers), and the placement stage's repairs buffer what
breaks a slew, load or fanout limit. The other tie cells tie the reset
pins of flops without a reset, in groups of up to 16 inside 40 um squares,
where release 1.0 had them behind the placer's buffers.

Power
-----

The sign-off power check's instance table, grouped by
``scripts/power_groups.py`` (runs/release-02-power.csv and
runs/release-03-power.csv), in mW:

====================  ========================  ========================  ======
Group (mW)            release 1.0 (release-02)  release 1.1 (release-03)  Change
====================  ========================  ========================  ======
SRAMs                 17.78                     17.78                     0.00
flops                 17.18                     17.52                     +0.34
clock tree and gates  6.78                      7.63                      +0.86
logic                 5.41                      5.62                      +0.22
hold buffers          0.77                      0.33                      -0.43
other buffers         2.04                      2.12                      +0.09
tie cells             0.00                      0.00                      0.00
antenna diodes        0.00                      0.00                      0.00
fill                  0.00                      0.00                      0.00
Total                 49.95                     51.02                     +1.07
====================  ========================  ========================  ======

The balanced tree costs 0.86 mW: the 194 gate copies take 0.55 mW, and
the trunk now drives 265 gate inputs. Flops take 0.34 mW more, mostly at
the second drive strength, and hold buffers 0.43 mW less. The total is
over release 1.0's 49.9 mW and stands in signoff/pending. Three attempts
on trial layouts missed it: a routed power recovery (50.86 mW, with setup
down to +0.483 ns), fewer gate copies by a 600 um span (skew 0.755 ns
before routing repairs could mend it) and by parts of at least 12 pins
(51.5 mW).

Worst paths
-----------

The worst setup and hold path of each mode and corner, as the sign-off's
slack items name them (``python3 scripts/slack_paths.py
build/signoff/pce/report.json``):

=====  ===============  =====  ==========  =================================  ======================================  ======
Mode   Corner           Check  Slack (ns)  Start                              End                                     Status
=====  ===============  =====  ==========  =================================  ======================================  ======
func   slow_1p08V_125C  setup  +0.773      u_vclock.s6_elapsed[10]$_DFF_P_/Q  u_vclock.s7_product_low[47]$_DFF_P_/D   pass
func   slow_1p08V_125C  hold   +0.307      ing_record[5]                      u_ingress.s0_client[1]$_DFF_P_/D        pass
func   typ_1p20V_25C    setup  +4.161      u_vclock.s6_elapsed[12]$_DFF_P_/Q  u_vclock.s7_product_low[47]$_DFF_P_/D   pass
func   typ_1p20V_25C    hold   +0.172      u_matcher.s5_restart$_DFF_P_/Q     u_vclock.s6_restart$_DFF_P_/D           pass
func   fast_1p32V_m40C  setup  +5.255      ing_valid                          u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  hold   +0.086      u_matcher.s5_restart$_DFF_P_/Q     u_vclock.s6_restart$_DFF_P_/D           pass
shift  slow_1p08V_125C  setup  +19.004     u_apb.rdata_q[19]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  hold   +0.307      ing_record[5]                      u_ingress.s0_client[1]$_DFF_P_/D        pass
shift  typ_1p20V_25C    setup  +19.151     u_apb.rdata_q[19]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    hold   +0.172      u_matcher.s5_restart$_DFF_P_/Q     u_vclock.s6_restart$_DFF_P_/D           pass
shift  fast_1p32V_m40C  setup  +19.236     u_apb.rdata_q[19]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  hold   +0.086      u_matcher.s5_restart$_DFF_P_/Q     u_vclock.s6_restart$_DFF_P_/D           pass
=====  ===============  =====  ==========  =================================  ======================================  ======

Static drop
-----------

The drop on VDD is 0.12% and on VSS 0.18%, against 0.13% on both rails in
release 1.0. The worst VSS point (2.11 mV) lies near x = 145, y = 1,077 um
in the west column, where the trunk buffer ``clkbuf_4_0__f_clock_trunk_a``,
the first buffer of a gate copy and one of its leaf buffers stand on one
rail. It was found in this run and no fix has been tried yet. It stands in
signoff/pending.

Fill at the corner RC
---------------------

``make fill-timing`` (runs/release-03-fill-timing.txt) timed the final
database with its metal fill as grounded wiring, each corner at sign-off's
RC (capacitance times 1.12 at the slow corner, 0.88 at the fast one). With
the fill in, no pin is over its Liberty or SDC slew or capacitance limit in
either mode: the closest load is ``max_cap33878/X`` at 286.1 fF of 300 fF
at the slow corner, and the closest slew 2.245 of 2.507 ns. Wire
capacitance rises by 10.5% at nominal RC. On sign-off's worst paths, in ns:

=====  ===============  =====  ========  =======  ======  ======  ========
Mode   Corner           Check  Sign-off  No fill  Fill    Change  Estimate
=====  ===============  =====  ========  =======  ======  ======  ========
func   slow_1p08V_125C  setup  0.773     0.652    0.503   -0.148  0.624
func   slow_1p08V_125C  hold   0.307     0.292    0.297   +0.005  0.311
func   fast_1p32V_m40C  setup  3.770     3.779    3.693   -0.086  3.683
func   fast_1p32V_m40C  hold   0.086     0.090    0.085   -0.005  0.082
shift  slow_1p08V_125C  setup  19.004    19.001   18.990  -0.012  18.992
shift  slow_1p08V_125C  hold   0.307     0.292    0.297   +0.005  0.311
shift  fast_1p32V_m40C  setup  19.236    19.235   19.231  -0.004  19.232
shift  fast_1p32V_m40C  hold   0.086     0.090    0.085   -0.005  0.082
=====  ===============  =====  ========  =======  ======  ======  ========

The worst slack of the fill run over all paths at the slow corner is
+0.209 ns (``u_matcher.s2_source_hit[0]`` to ``u_matcher.s3_advance``),
against +0.652 ns without fill on the same extraction. The net that
release-02's estimate found near its limit, ``u_vclock.s8_path_sum[5]``,
now holds 117 fF with fill at nominal RC; the routed repairs keep 20% of
each limit on sign-off's max-RC parasitics. The estimate's extraction is
the router's, which reads 1.8% more capacitance than sign-off's without
fill, and the run without fill reads setup 0.121 ns worse than sign-off.

Hand-off views
--------------

The slow and fast models and parasitics are at max and min RC and the
typical ones at nominal, all extracted as sign-off extracts. Model minus
netlist at the same RC, worst hold optimism: +1.7 ps slow, +1.5 ps
typical, +0.8 ps fast, against the 10 ps bar. The hand-off SDC agrees
with the block's within 10.7 ps (15 ps allowed). The pin order and the
abstract's 669 pin shapes equal interface/.

=============================  =================================  ===========
View                           File                               Bytes
=============================  =================================  ===========
Layout, with the block's fill  gds/pce_top.gds                    104,067,498
Abstract                       lef/pce_top.lef                    278,584
Timing model, slow, max RC     lib/pce_top_slow_1p08V_125C.lib    1,731,826
Timing model, typical          lib/pce_top_typ_1p20V_25C.lib      1,731,693
Timing model, fast, min RC     lib/pce_top_fast_1p32V_m40C.lib    1,744,721
Netlist                        netlist/pce_top.v                  4,660,627
Netlist with supplies          netlist/pce_top.pg.v               11,804,829
Parasitics, slow, max RC       spef/pce_top_slow_1p08V_125C.spef  45,091,609
Parasitics, typical, nominal   spef/pce_top_typ_1p20V_25C.spef    45,091,606
Parasitics, fast, min RC       spef/pce_top_fast_1p32V_m40C.spef  45,091,609
Constraints, functional        sdc/func.sdc                       5,481
Constraints, shift             sdc/shift.sdc                      2,900
Port budgets                   sdc/budgets.txt                    1,477
Pin order                      pin_order.csv                      32,138
=============================  =================================  ===========

Not met or not checked
----------------------

* Power, 51.0 mW against 49.9 mW, and the static drop on VSS, 0.18%
  against 0.13%, stand in signoff/pending.
* The drop against the chip's real TopMetal2 strap positions.
* Floating fill, crosstalk, and fill on Activ and GatPoly in the timing
  estimate.
* The power-saving bench is not run at the release bars or on netlists.
