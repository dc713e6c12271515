release-13: release 3.0, the 125 MHz grade on release 2.0's RTL
===============================================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 8e2b42a, with an empty build folder and an empty HOME. It built the
block once, at 8 ns, from the RTL to GDS, signed it off in both
configurations (pce at 10 ns and pce-125 at 8 ns, with ``--record``), ran
the density variant, built the hand-off views of both grades beside the
project's own checks and the GDS comparison's own test, then ran both
grades' release bars and last the fill timing estimate at each grade's
period. Every step passed and make release ended with exit status 0
after 70 minutes, so this run is release 3.0.

The RTL, the bench, the model, the outline, the pin order and pin shapes,
the supply straps and the spare plan's rules are release 2.0's (run
release-10, commit de999c7): no register moved stage, so the pipeline and
its latencies stay. What changed is the constraints (one functional SDC at
``CORE_PERIOD``), the clock tree (every SRAM clock pin early by a design
offset), the floorplan's band split (the middle row one row north), a
second supply stack at the west end of every power rail, the routed
repair's settings, the hand-off and release for two grades, and the checks
that go with them. The trial that led there is runs/grade-125-trial.rst.

Two runs before it, made in the same way, built the same layout byte for
byte (the final DEF is equal) and passed both sign-offs with the figures
below, but stopped later:

- release-11 (commit b0af527): the clock report met the load cells that
  the routed balance puts on some SRAM clock gates (buffers with their
  output open), whose open output the timer names NULL, and stopped with
  STA-2200 before its first row. Commit a1924e1 mends the report's two
  walks, and on release-11's layout it then passed.
- release-12 (commit a1924e1): the own checks passed, clock report
  included, but the hand-off could not write the 8 ns SDC, because its
  resolver did not know the period guard that the constraints gained in
  c9162ed. Commit 8e2b42a teaches it that guard.

Neither ran its release bars or fill estimates.

Verdicts
--------

Both sign-offs passed on the one build, each with its grade's power and
static drop among its goals:

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pce-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density variant (``--only drc`` in its own folder) ended in ``SIGNOFF
PARTIAL pce-density (not signed off): 0 passed; open: drc`` with
rule/TM2.c alone, the chip's TopMetal2. The own checks passed: the spare
check (59 clusters, 649 spares, 1.52% of 42,598 placed cells, every
register within 150 um of a whole cluster, worst 137.5 um), the
manufacturability rules on the DEF and the GDS (``MFG PASS``, longest
trunk wire off Metal4 and Metal5 0.93 um), the four-state reset simulation
on the RTL and the netlist (six ``XCHECK PASS``), the scan trace and shift
(5,304 flops in 8 chains of 663), and the clock report (``CLOCK REPORT
PASS``; section SRAM clock offsets). The GDS comparison's own test passed:
its copy with a spare moved by one site fails on Activ, GatPoly, Cont and
the instance list, and a missing file, top cell or layer map stops it.

The release bars (``--release``, each in its own folder) passed for both
grades, the record check 18 of 18 against runs/signoff.csv:

    SIGNOFF PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce-125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The fill timing estimate passed at both periods
(runs/release-13-fill-timing-125.txt at 8 ns,
runs/release-13-fill-timing.txt at 10 ns): no pin over a slew,
capacitance or fanout limit with the fill, and at the slow corner the
worst setup with grounded fill +0.121 ns at 8 ns (on the rate product;
+0.140 ns without fill, on the table capture) and +2.121 ns at 10 ns,
+0.146 ns on sign-off's worst path at 8 ns, and fast hold +0.085 ns.

Trial path groups against this run
----------------------------------

The trial's worst slack of each group (t1, release 2.0's flow at 8 ns, on
global routes) against this layout, timed with ``make path-groups`` on
the final database with sign-off's slow-corner extraction of the 125 MHz
grade (our session, which reads the table capture 9 ps under sign-off's
own +0.122 ns).

============================  ==============  ===========  ==========================================
Group                         t1, global      this run     What answered it
============================  ==============  ===========  ==========================================
macro read to register        -0.784          +0.126       SRAM clock pins early by 0.79 and 0.65 ns
APB table capture             -0.827          +0.113       the same (u_cfg port B), register beside
S12 gain products             -0.350          +0.293       repairs reach it once the macro reads meet;
                                                           repair price and effort
rate product S6 to S8         -0.337          +0.319       the same
S6 elapsed time               -0.282          +0.699       the same
S9 path sum                   met (tree       +1.020       the same
                              -0.098)
S2 request hit                -0.287          +1.736       routed repair on sign-off's parasitics
matcher completion S2 to S3   -0.173          +1.485       the same
event counters                -0.013          +0.730       the same
integrator update S13         met             +0.848
port paths                    met             +1.318
into a macro                  met             +1.395       (the early clock takes up to 0.89 ns here)
============================  ==============  ===========  ==========================================

SRAM clock offsets
------------------

Design values from flow/macro_offsets.py (capture insertion 2.04 ns at
nominal delay, margin 0.05 ns), and the offsets that ``make clock-report``
measured on the routed layout at the slow corner on sign-off's extraction,
at nominal delay (late arrivals over 1.05), against the mean of each pin's
capture registers. The window is the design value to 0.10 ns over it.

=================  =========  ==========  =========  ========
SRAM clock pin     Capture    Window      Pin        Offset
                   registers  (ns)        late (ns)  (ns)
=================  =========  ==========  =========  ========
u_cfg.u_mem/A_CLK         10  0.79-0.89       1.161     0.851
u_cfg.u_mem/B_CLK         42  0.79-0.89       1.225     0.807
u_sv0.u_mem/A_CLK         32  0.79-0.89       1.117     0.879
u_sv0.u_mem/B_CLK         32  0.79-0.89       1.121     0.875
u_sv1.u_mem/A_CLK         32  0.79-0.89       1.170     0.815
u_sv1.u_mem/B_CLK         32  0.79-0.89       1.182     0.804
u_sv2.u_mem/A_CLK         32  0.79-0.89       1.257     0.815
u_sv2.u_mem/B_CLK         32  0.79-0.89       1.236     0.835
u_sv3.u_mem/A_CLK         32  0.79-0.89       1.201     0.809
u_sv3.u_mem/B_CLK         32  0.79-0.89       1.188     0.821
u_ts0.u_mem/A_CLK         64  0.65-0.75       1.343     0.679
u_ts1.u_mem/A_CLK         64  0.65-0.75       1.349     0.660
u_ts2.u_mem/A_CLK         64  0.65-0.75       1.345     0.677
u_ts3.u_mem/A_CLK         64  0.65-0.75       1.335     0.679
=================  =========  ==========  =========  ========

Register clock pins: skew 0.204 ns (limit 0.25), insertion up to
2.140 ns (limit 2.262) in func mode; the routed balance took 60 buffers
for the registers and the SRAM pins, and load cells on five SRAM gates.

Cells by cause
--------------

``make cell-causes`` on the final DEF (placed standard cells, spares
apart):

==================================  ==========  ==========  ========
Cause                               release-10  release-13    change
==================================  ==========  ==========  ========
antenna diodes                             649         696       +47
clock tree                               1,521       1,772      +251
hold buffers at SRAM inputs                330          40      -290
hold buffers at scan data inputs            30          39        +9
hold buffers at other ends               1,013         791      -222
SRAM tie cells                             210         210        +0
port buffers                               531         531        +0
scan lockups and their ties                  2           2        +0
slew, load and fanout repair             2,600       2,216      -384
timing repair                            2,365      14,417   +12,052
other tie cells                            706         746       +40
synthesis                               27,934      20,489    -7,445
standard cells                          37,891      41,949    +4,058
spare cells                                660         649       -11
==================================  ==========  ==========  ========

The placed cells, 41,949, are over the grade's 40,000 (signoff/pending,
key cells). The routed repairs at high effort rebuild 7,445 more of the
synthesized cells than release 2.0's and add 12,052 more for timing, and
2,810 of them are buffers of the fill allowance's pass, which repairs
setup with every data net's capacitance raised 15%. Three attempts on this
run's tree, each routed from its placement and tree, missed the target:

=====  ================================================  ======  ==============
Trial  Change against release-13                         Cells   Fill estimate
=====  ================================================  ======  ==============
t8     fill allowance's margin 0.10 ns instead of 0.25   41,980  not run
t10    routed repair's price of area 5 instead of 20     40,673  not run
t9     no fill allowance pass                            39,138  -0.110 ns
=====  ================================================  ======  ==============

Trial t9 meets the count, but with the fill the rate product
(``u_vclock.s6_elapsed[18]`` to ``u_vclock.s7_product_low[51]``) misses by
0.110 ns at 8 ns, where this run reads +0.121 ns; its sign-off figures at
8 ns were this run's but for the power (44.64 mW). The fill estimate on
this run found the fill's change on the worst path to be -0.019 ns, so
the allowance's 15% on every data net costs more cells than the fill
takes from most paths, but it holds the long arithmetic paths; a smaller
factor or an allowance on long nets alone is the next step, not tried.

Power by unit at both grades
----------------------------

Sign-off's power on the sign-off workload, grouped by RTL unit through the
routed netlist (``make power-units``; runs/release-13-power-units.csv at
100 MHz and runs/release-13-power-units-125.csv at 125 MHz), against
release 2.0's (runs/release-10-power-units.csv). A macro's row holds the
macro and the cells that drive only its pins.

========================  ==========  ==========  ==========
Unit (mW)                 release-10     100 MHz     125 MHz
========================  ==========  ==========  ==========
u_ingress                      6.589       6.368       7.489
u_matcher                      2.927       2.894       3.362
u_tstore                       2.329       2.352       2.692
u_vclock                       7.444       7.356       8.178
u_delay                        3.176       3.296       3.743
u_servo                        2.694       2.982       3.373
u_cfg                          0.868       0.868       0.870
u_sv0                          1.929       1.895       1.816
u_sv1                          1.945       1.934       1.865
u_sv2                          2.808       2.812       2.834
u_sv3                          1.121       1.098       1.110
u_ts0                          0.660       0.602       0.601
u_ts1                          1.035       0.998       0.992
u_ts2                          0.903       0.863       0.839
u_ts3                          0.547       0.513       0.570
u_apb                          0.301       0.308       0.310
u_apb_rst_sync                 0.009       0.010       0.011
u_core_rst_sync                0.013       0.013       0.016
u_regs                         0.521       0.512       0.590
u_result                       0.401       0.388       0.432
clock trunk                    2.096       2.879       3.598
ports                          0.071       0.083       0.092
spare cells                    0.126       0.130       0.148
total                         40.515      41.164      45.541
========================  ==========  ==========  ==========

The grade costs 4.38 mW at 125 MHz over 100 MHz, most of it in the flops,
the clock trunk and the arithmetic. The SRAM rows read the same at both
grades in sign-off's figures; we read that as sign-off's SRAM power
following the workload's accesses rather than the clock, and have not
checked it further. Against release 2.0 at 100 MHz the clock trunk draws
0.78 mW more, the deeper tree that builds the SRAM offsets.


Worst paths of each mode and corner
-----------------------------------

The 125 MHz grade (8 ns), from its sign-off report (``python3 scripts/slack_paths.py``):

=====  ===============  ============  ==========  =================================  ======================================  ======
Mode   Corner           Check         Slack (ns)  Start                              End                                     Status
=====  ===============  ============  ==========  =================================  ======================================  ======
func   slow_1p08V_125C  setup         +0.122      u_cfg.u_mem/B_DOUT[0]              u_regs.table_capture_q[0]$_DFF_P_/D     pass
func   slow_1p08V_125C  output_setup  +1.388      u_result.res_data[13]$_DFF_P_/Q    res_data[13]                            pass
func   slow_1p08V_125C  hold          +0.306      u_tstore.s3_sum[20]$_DFF_P_/Q      u_ts0.u_mem/A_DIN[20]                   pass
func   slow_1p08V_125C  output_hold   +0.489      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
func   typ_1p20V_25C    setup         +2.951      u_vclock.s6_elapsed[38]$_DFF_P_/Q  u_vclock.s7_product_low[68]$_DFF_P_/D   pass
func   typ_1p20V_25C    output_setup  +2.342      u_result.res_data[13]$_DFF_P_/Q    res_data[13]                            pass
func   typ_1p20V_25C    hold          +0.175      ing_record[117]                    u_ingress.s0_corr[23]$_DFF_P_/D         pass
func   typ_1p20V_25C    output_hold   +0.281      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
func   fast_1p32V_m40C  setup         +3.858      ing_valid                          u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  output_setup  +2.869      u_result.res_data[18]$_DFF_P_/Q    res_data[18]                            pass
func   fast_1p32V_m40C  hold          +0.093      u_ingress.s1_diff[39]$_DFF_P_/Q    u_ingress.s2_diff[39]$_DFF_P_/D         pass
func   fast_1p32V_m40C  output_hold   +0.163      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
shift  slow_1p08V_125C  setup         +18.985     u_apb.rdata_q[3]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  output_setup  +26.673     u_matcher.dreq_valid$_DFF_PN0_/Q   dreq_valid                              pass
shift  slow_1p08V_125C  hold          +0.306      u_tstore.s3_sum[20]$_DFF_P_/Q      u_ts0.u_mem/A_DIN[20]                   pass
shift  slow_1p08V_125C  output_hold   +0.489      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
shift  typ_1p20V_25C    setup         +19.141     u_apb.rdata_q[3]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    output_setup  +27.943     u_matcher.dreq_valid$_DFF_PN0_/Q   dreq_valid                              pass
shift  typ_1p20V_25C    hold          +0.175      ing_record[117]                    u_ingress.s0_corr[23]$_DFF_P_/D         pass
shift  typ_1p20V_25C    output_hold   +0.280      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
shift  fast_1p32V_m40C  setup         +19.229     u_apb.rdata_q[3]$_DFFE_PN0P_/Q     scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  output_setup  +28.653     u_matcher.dreq_valid$_DFF_PN0_/Q   dreq_valid                              pass
shift  fast_1p32V_m40C  hold          +0.093      u_ingress.s1_diff[39]$_DFF_P_/Q    u_ingress.s2_diff[39]$_DFF_P_/D         pass
shift  fast_1p32V_m40C  output_hold   +0.163      u_apb.rdata_q[28]$_DFFE_PN0P_/Q    apb_rdata[28]                           pass
=====  ===============  ============  ==========  =================================  ======================================  ======

The 100 MHz grade (10 ns), from its sign-off report (``python3 scripts/slack_paths.py``):

=====  ===============  ============  ==========  ================================  ======================================  ======
Mode   Corner           Check         Slack (ns)  Start                             End                                     Status
=====  ===============  ============  ==========  ================================  ======================================  ======
func   slow_1p08V_125C  setup         +2.122      u_cfg.u_mem/B_DOUT[0]             u_regs.table_capture_q[0]$_DFF_P_/D     pass
func   slow_1p08V_125C  output_setup  +2.388      u_result.res_data[13]$_DFF_P_/Q   res_data[13]                            pass
func   slow_1p08V_125C  hold          +0.306      u_tstore.s3_sum[20]$_DFF_P_/Q     u_ts0.u_mem/A_DIN[20]                   pass
func   slow_1p08V_125C  output_hold   +0.489      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
func   typ_1p20V_25C    setup         +4.521      ing_valid                         u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   typ_1p20V_25C    output_setup  +3.342      u_result.res_data[13]$_DFF_P_/Q   res_data[13]                            pass
func   typ_1p20V_25C    hold          +0.175      ing_record[117]                   u_ingress.s0_corr[23]$_DFF_P_/D         pass
func   typ_1p20V_25C    output_hold   +0.281      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
func   fast_1p32V_m40C  setup         +5.158      ing_valid                         u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  output_setup  +3.869      u_result.res_data[18]$_DFF_P_/Q   res_data[18]                            pass
func   fast_1p32V_m40C  hold          +0.093      u_ingress.s1_diff[39]$_DFF_P_/Q   u_ingress.s2_diff[39]$_DFF_P_/D         pass
func   fast_1p32V_m40C  output_hold   +0.163      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
shift  slow_1p08V_125C  setup         +18.985     u_apb.rdata_q[3]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  output_setup  +26.673     u_matcher.dreq_valid$_DFF_PN0_/Q  dreq_valid                              pass
shift  slow_1p08V_125C  hold          +0.306      u_tstore.s3_sum[20]$_DFF_P_/Q     u_ts0.u_mem/A_DIN[20]                   pass
shift  slow_1p08V_125C  output_hold   +0.489      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
shift  typ_1p20V_25C    setup         +19.141     u_apb.rdata_q[3]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    output_setup  +27.943     u_matcher.dreq_valid$_DFF_PN0_/Q  dreq_valid                              pass
shift  typ_1p20V_25C    hold          +0.175      ing_record[117]                   u_ingress.s0_corr[23]$_DFF_P_/D         pass
shift  typ_1p20V_25C    output_hold   +0.280      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
shift  fast_1p32V_m40C  setup         +19.229     u_apb.rdata_q[3]$_DFFE_PN0P_/Q    scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  output_setup  +28.653     u_matcher.dreq_valid$_DFF_PN0_/Q  dreq_valid                              pass
shift  fast_1p32V_m40C  hold          +0.093      u_ingress.s1_diff[39]$_DFF_P_/Q   u_ingress.s2_diff[39]$_DFF_P_/D         pass
shift  fast_1p32V_m40C  output_hold   +0.163      u_apb.rdata_q[28]$_DFFE_PN0P_/Q   apb_rdata[28]                           pass
=====  ===============  ============  ==========  ================================  ======================================  ======

Hand-off
--------

``make handoff`` built the views of both grades from the final database,
with its interface, grade, abstract, SDC and model checks passing; the
pin order's 538 rows and the abstract's 669 pin shapes equal interface/:

================================  =====================================  ============
View                              File                                   Size (bytes)
================================  =====================================  ============
Layout, with the block's fill     gds/pce_top.gds                         109,863,576
Abstract                          lef/pce_top.lef                             278,783
Timing model, slow, max RC        lib/pce_top_slow_1p08V_125C.lib           1,738,905
Timing model, typical, nominal    lib/pce_top_typ_1p20V_25C.lib             1,737,881
Timing model, fast, min RC        lib/pce_top_fast_1p32V_m40C.lib           1,741,056
Netlist                           netlist/pce_top.v                         5,130,252
Netlist with supplies             netlist/pce_top.pg.v                     12,255,450
Parasitics, slow, max RC          spef/pce_top_slow_1p08V_125C.spef        52,202,333
Parasitics, typical, nominal RC   spef/pce_top_typ_1p20V_25C.spef          52,202,330
Parasitics, fast, min RC          spef/pce_top_fast_1p32V_m40C.spef        52,202,333
Constraints, 100 MHz              sdc/func.sdc                                  5,844
Constraints, 125 MHz              sdc/func_125.sdc                              5,838
Constraints, shift                sdc/shift.sdc                                 2,872
Port budgets, 100 MHz             sdc/budgets.txt                               1,477
Port budgets, 125 MHz             sdc/budgets_125.txt                             912
Pin order                         pin_order.csv                                32,138
Spare map                         spares.csv                                   40,103
================================  =====================================  ============

The three timing models serve both grades; each is written in a timer
session with only its own corner loaded, and the model check of each
grade reads no hold more than 1.5 ps better than the netlist (slow; 1.1 ps
typical, 0.9 ps fast, against the 10 ps bar). Each grade's hand-off SDC
reads on its own, with the period written out, and its port slacks match
the block's SDC at that period.

Review
------

doc/design_review.rst, cases 38 to 53, is the review of this grade's
plan and build: R15 to R17 of the plan's review (cases 38 to 40, fixed as
built), the restaging cases (41 to 47, no fault: no register moved stage,
and the forwarding, restart, table access, scan shift and reset cases hold
at 8 ns), and six findings mended since (48, the period hashed and guarded;
49, the offsets re-derived at 2.04 ns; 50, the band check; 51 and 52, the
hand-off and release of both grades; 53, the documents). An 8 ns ECO
configuration is not built (case 52).

What is open or went unchecked
------------------------------

- Placed standard cells 41,949 against 40,000 (section Cells by cause).
- The sign-off's equivalence of the routed netlist rests in part on
  simulation: 175 of 18,894 compare points (``u_servo.s12_phase_corr`` and
  others, rebuilt by the repair at high effort) on 20,000 random cycles.
- The load cells of the SRAM clock gates are not in the clock report's
  written test trees (``make clock-limits-test``); the crash they caused
  was found on release-11's layout.
- TM2.c is the chip's to meet; the IR figure rests on the assumed
  TopMetal2 straps; the SRAMs' fast view is the kit's -55 C one; the fill
  effect is our grounded-fill estimate.
- An ECO configuration at 8 ns is not built; while eco/ holds no change
  the ECO configuration stands down.
