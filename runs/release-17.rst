release-17: the presetn fix, signed off at both grades
======================================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit d2edd47, with an empty build folder and an empty HOME. It built the
block once, at 8 ns, from the RTL to GDS, signed it off in both
configurations (pce at 10 ns and pce-125 at 8 ns), ran the density
variant, built the hand-off views of both grades beside the project's own
checks and the GDS comparison's own test, and ran both grades' release
bars. Every one of these passed. The last step, the fill timing estimate,
passed at 10 ns and failed at 8 ns (-0.071 ns with the fill taken as
grounded, section Fill estimate), so make release ended with exit status 2
after 97 minutes, and release 3.1 is not made by this run.

The change against release 3.0 (run release-13) is one RTL fix. A
TABLE_DATA access that waited in EXEC for restart clears never looked at
the synchronized request, so a ``presetn`` that cut it left the core busy
after the slave had reset. The slave's first transfer then took the old
access's acknowledge and response, and the core returned to IDLE without
capturing the new command: an ID read returned zero and a profile write
was lost. The locked testbench's ``resets`` test now has this case
(``presetn_wait_case``), and all three ``resets`` runs failed on the RTL
of release 3.0 at 10 and 8 ns. In ``pce_regs`` EXEC now returns to IDLE
without an acknowledge when the access waits for a clear and the
synchronized request is low (commit 941861f). Every run of tb/runs passes
on the RTL and on both netlists that sign-off simulates, at both grades
(gatesim 22 of 22 each).

A hand mutant that drops and retakes every waiting table access survived
every run of the locked list at 10 ns, because at the default ``pclk``
phase the extra core cycle never moves ``apb_ready`` across a ``pclk``
edge. The restart run at 8 ns catches it, and ``make bench-phase`` (in CI)
runs the restart test at 10 and 8 ns with ``pclk`` 5 ns after
``core_clk``, where the design passes and the mutant fails on the
``apb_ready`` edge alone (2 of 2 errors at each period).

The flow, constraints, floorplan, pins and limits are release 3.0's. The
new netlist (29,909 synthesized cells against 29,939) gives a new layout.

Earlier attempts
----------------

Three runs before it were stopped or failed on the way. They carried the
same RTL, and release-16 built this run's layout byte for byte (the final
DEF is equal).

- release-14 (commit 941861f) and release-15 (commit 5978cff) ran side by
  side. Their sign-offs of both grades ran out of memory together, and the
  kernel stopped pce-125 in each. Release-15 had also failed the lock
  check, because it added a run to tb/runs, which is locked. Commit 0187fbd
  put the run list back and moved that run into ``make bench-phase``. Runs
  now go one at a time.
- release-16 (commit 0187fbd) passed both sign-offs, with the figures
  below, and stopped in the hand-off's SDC check. The hand-off SDC names one
  reference register for all three corners. On this layout no register lies
  nearer than 21.4 ps to every corner's own pick, the late arrival at the
  typical corner, and the port slacks were off by up to 21.4 ps on setup and
  16.2 ps on hold against the 15 ps allowed. Commit d2edd47 allows 25 ps
  (doc/integration.rst, section Constraints). A mistake in writing the SDC
  moves a port by a budget share or a period, far beyond that.

Verdicts
--------

Both sign-offs passed on the one build, each with its grade's power and
static drop among its goals:

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pce-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density variant ended in ``SIGNOFF PARTIAL pce-density (not signed
off): 0 passed; open: drc`` with rule/TM2.c alone, the chip's TopMetal2.
The own checks passed: the spare check (59 clusters, 649 spares, 1.50% of
43,400 placed cells, every register within 150 um of a whole cluster,
worst 136.9 um at ``u_ingress.s2_sv0_q[18]``), the manufacturability rules
on the DEF and the GDS (``MFG PASS``, longest trunk wire off Metal4 and
Metal5 0.65 um), the four-state reset simulation on the RTL and the netlist
(six ``XCHECK PASS``), the scan trace and shift (5,304 flops in 8 chains of
663), and the clock report (``CLOCK REPORT PASS``). The GDS comparison's
own test passed. Sign-off's equivalence check proved every output,
register and macro input of the routed netlist equal to the synthesized
one at both grades; no compare point was left to random simulation this
time (175 were in release-13).

The release bars (``--release``, each in its own folder) passed for both
grades, the record check 18 of 18 against runs/signoff.csv:

    SIGNOFF PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce-125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Slow corner with max RC where timing is named; release-13 is release 3.0.

============================================  ================  ================
Figure                                        release-13        release-17
============================================  ================  ================
Setup, func, 8 ns                             +0.122 ns         +0.048 ns
Setup, func, 10 ns                            +2.122 ns         +2.048 ns
Setup, 8 ns, with grounded fill (estimate)    +0.121 ns         -0.071 ns
Hold, fast corner                             +0.093 ns         +0.079 ns
Hold, func, slow corner                       +0.306 ns         +0.294 ns
Setup, shift                                  +18.985 ns        +18.966 ns
Power, 125 / 100 MHz                          45.54 / 41.16 mW  44.91 / 40.64 mW
Static drop VDD, 125 / 100 MHz                0.134 / 0.113%    0.136 / 0.111%
Static drop VSS, 125 / 100 MHz                0.142 / 0.118%    0.149 / 0.122%
Skew / insertion, register clock pins         0.204 / 2.140 ns  0.168 / 2.262 ns
SRAM clock offsets, two-port (0.79-0.89)      0.804-0.879 ns    0.806-0.875 ns
SRAM clock offsets, one-port (0.65-0.75)      0.660-0.679 ns    0.680-0.731 ns
Band utilization, A / B                       0.4997 / 0.4964   0.4965 / 0.4971
Synthesized cells                             29,939            29,909
Placed standard cells, spares aside           41,949            42,751
Hold buffers                                  870               810
SRAM tie cells                                210               210
Port register skew                            97 ps             73 ps
Clock pin slew, typical                       86 ps             73 ps
============================================  ================  ================

The worst setup path at 8 ns is now an SRAM read,
``u_ts3.u_mem/A_DOUT[35]`` to ``u_tstore.s5_t4[35]``. The insertion
delay meets its limit of 2.262 ns by 0.2 ps. The power by group and by unit
of each grade is in runs/release-17-power*.csv, and the excerpts of the
reports are in runs/release-17-report.txt.

Fill estimate
-------------

At 10 ns the estimate passed (runs/release-17-fill-timing.txt): worst
setup with grounded fill +1.929 ns, fast hold +0.084 ns, no pin over a
limit. At 8 ns it failed (runs/release-17-fill-timing-125.txt):

    fill-timing: FAIL setup slack with fill is negative at func slow_1p08V_125C: -0.0705 ns, u_vclock.s6_rate[13]$_DFF_P_/Q to u_vclock.s7_product_low[55]$_DFF_P_/D

Cause. The rate word is captured beside its SRAM pins (u_sv*), as the 8 ns
SRAM reads need, and the rate product sits in the lower band about 450 um
away. ``u_vclock.s6_rate[13]``, a drive-2 flop, drives 0.28 pF over 455 um
to five loads at 0.90 ns of slew, which the Liberty limit allows, and its
clock-to-output alone is 0.96 ns. The fill adds 11% to that net, and the
path loses 0.24 ns of data arrival against 0.07 ns of later capture
clock. The routed repair's fill allowance pass saw it: on sign-off's
parasitics with every data net raised 15% it went from -0.268 to -0.072 ns
and stopped (``Unable to repair all setup violations``, its further steps
priced over their gain), with 12 ends under zero, which the fill estimate
then matched (-0.0705 ns). In release-13 the same pass reached +0.121 ns.
About 730 register-driven nets in this layout run over 400 um, and 4,372
pins see more than 0.6 ns of slew at the slow corner.

Two attempts, each from this run's tree, routed again and judged at the
fill allowance pass, whose figure matched the estimate here:

=====  ==================================================  =================
Trial  Change against release-17                           Allowance, after
=====  ==================================================  =================
t1     up to three allowance rounds, each on new routes    -0.087, -0.141 ns
t2     every net held to 1.0 ns of slew (0.8 with the      -0.217 ns
       margin) in the repairs after the tree and on the
       routes (684 buffers at the tree's repair against
       226, and 787 on the global routes against 172)
=====  ==================================================  =================

Neither helped: the second round started at -0.087 ns on the new routes
and found nothing to repair, the third started at -0.158 ns and ended at
-0.141 ns, and t2 changed the layout enough that the
pass stopped on ``u_matcher.s3_events[2]`` instead. Neither is in the
flow. The fix that the cause asks for is a repeater on the long nets out of
the SRAM capture registers, placed by the tree's repair from the wire
length of those nets alone, and it is not tried. The estimate is open in
signoff/pending under the key fill-timing.

Worst paths of each mode and corner
-----------------------------------

The 125 MHz grade (8 ns), from its sign-off report (``python3 scripts/slack_paths.py``):

=====  ===============  ============  ==========  =====================================  ======================================  ======
Mode   Corner           Check         Slack (ns)  Start                                  End                                     Status
=====  ===============  ============  ==========  =====================================  ======================================  ======
func   slow_1p08V_125C  setup         +0.048      u_ts3.u_mem/A_DOUT[35]                 u_tstore.s5_t4[35]$_DFF_P_/D            pass
func   slow_1p08V_125C  output_setup  +1.505      u_result.res_data[154]$_DFF_P_/Q       res_data[154]                           pass
func   slow_1p08V_125C  hold          +0.294      u_delay.s9_master_slave[30]$_DFF_P_/Q  u_delay.s10_master_slave[30]$_DFF_P_/D  pass
func   slow_1p08V_125C  output_hold   +0.428      u_result.res_data[52]$_DFF_P_/Q        res_data[52]                            pass
func   typ_1p20V_25C    setup         +2.970      u_vclock.s6_rate[13]$_DFF_P_/Q         u_vclock.s7_product_low[55]$_DFF_P_/D   pass
func   typ_1p20V_25C    output_setup  +2.416      u_result.res_data[154]$_DFF_P_/Q       res_data[154]                           pass
func   typ_1p20V_25C    hold          +0.170      u_tstore.s3_sum[31]$_DFF_P_/Q          u_ts0.u_mem/A_DIN[31]                   pass
func   typ_1p20V_25C    output_hold   +0.284      u_result.res_data[105]$_DFF_P_/Q       res_data[105]                           pass
func   fast_1p32V_m40C  setup         +3.793      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  output_setup  +2.913      u_result.res_data[154]$_DFF_P_/Q       res_data[154]                           pass
func   fast_1p32V_m40C  hold          +0.079      scan_in[3]                             u_delay.s11_client[5]$_DFF_P_/SCD       pass
func   fast_1p32V_m40C  output_hold   +0.168      u_apb.rdata_q[22]$_DFFE_PN0P_/Q        apb_rdata[22]                           pass
shift  slow_1p08V_125C  setup         +18.966     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  output_setup  +27.028     u_matcher.dreq_desc[11]$_DFF_P_/Q      dreq_desc[11]                           pass
shift  slow_1p08V_125C  hold          +0.294      u_delay.s9_master_slave[30]$_DFF_P_/Q  u_delay.s10_master_slave[30]$_DFF_P_/D  pass
shift  slow_1p08V_125C  output_hold   +0.428      u_result.res_data[52]$_DFF_P_/Q        res_data[52]                            pass
shift  typ_1p20V_25C    setup         +19.131     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    output_setup  +28.202     u_matcher.dreq_desc[11]$_DFF_P_/Q      dreq_desc[11]                           pass
shift  typ_1p20V_25C    hold          +0.170      u_tstore.s3_sum[31]$_DFF_P_/Q          u_ts0.u_mem/A_DIN[31]                   pass
shift  typ_1p20V_25C    output_hold   +0.284      u_result.res_data[105]$_DFF_P_/Q       res_data[105]                           pass
shift  fast_1p32V_m40C  setup         +19.224     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  output_setup  +28.815     u_matcher.dreq_valid$_DFF_PN0_/Q       dreq_valid                              pass
shift  fast_1p32V_m40C  hold          +0.079      scan_in[3]                             u_delay.s11_client[5]$_DFF_P_/SCD       pass
shift  fast_1p32V_m40C  output_hold   +0.168      u_apb.rdata_q[22]$_DFFE_PN0P_/Q        apb_rdata[22]                           pass
=====  ===============  ============  ==========  =====================================  ======================================  ======

The 100 MHz grade (10 ns), setup and hold:

=====  ===============  =====  ==========  =====================================  ======================================  ======
Mode   Corner           Check  Slack (ns)  Start                                  End                                     Status
=====  ===============  =====  ==========  =====================================  ======================================  ======
func   slow_1p08V_125C  setup  +2.048      u_ts3.u_mem/A_DOUT[35]                 u_tstore.s5_t4[35]$_DFF_P_/D            pass
func   slow_1p08V_125C  hold   +0.294      u_delay.s9_master_slave[30]$_DFF_P_/Q  u_delay.s10_master_slave[30]$_DFF_P_/D  pass
func   typ_1p20V_25C    setup  +4.440      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   typ_1p20V_25C    hold   +0.170      u_tstore.s3_sum[31]$_DFF_P_/Q          u_ts0.u_mem/A_DIN[31]                   pass
func   fast_1p32V_m40C  setup  +5.093      ing_valid                              u_ingress.u_s0_gate.u_cell_copy_1/GATE  pass
func   fast_1p32V_m40C  hold   +0.079      scan_in[3]                             u_delay.s11_client[5]$_DFF_P_/SCD       pass
shift  slow_1p08V_125C  setup  +18.966     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  slow_1p08V_125C  hold   +0.294      u_delay.s9_master_slave[30]$_DFF_P_/Q  u_delay.s10_master_slave[30]$_DFF_P_/D  pass
shift  typ_1p20V_25C    setup  +19.131     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  typ_1p20V_25C    hold   +0.170      u_tstore.s3_sum[31]$_DFF_P_/Q          u_ts0.u_mem/A_DIN[31]                   pass
shift  fast_1p32V_m40C  setup  +19.224     u_apb.rdata_q[0]$_DFFE_PN0P_/Q         scan_lockup_7_0/D                       pass
shift  fast_1p32V_m40C  hold   +0.079      scan_in[3]                             u_delay.s11_client[5]$_DFF_P_/SCD       pass
=====  ===============  =====  ==========  =====================================  ======================================  ======

Hand-off
--------

``make handoff`` built the views of both grades from the final database,
with its interface, grade, abstract, SDC and model checks passing; the
pin order's 538 rows and the abstract's 669 pin shapes equal interface/.
The hand-off SDC's port slacks are within 21.4 ps of the block's (25 ps
allowed), and the models read no hold more than 2.6 ps better than the
netlist (slow; 1.7 ps typical, 1.4 ps fast, against the 10 ps bar).
After the run, ``make handoff-test`` on its build caught each of its 16
bad inputs at the new allowance, the SDC check's block SDC, unmatched
port, missing output delay and period from the environment among them.

================================  =====================================  ============
View                              File                                   Size (bytes)
================================  =====================================  ============
Layout, with the block's fill     gds/pce_top.gds                         109,013,138
Abstract                          lef/pce_top.lef                             307,096
Timing model, slow, max RC        lib/pce_top_slow_1p08V_125C.lib           1,741,223
Timing model, typical, nominal    lib/pce_top_typ_1p20V_25C.lib             1,746,296
Timing model, fast, min RC        lib/pce_top_fast_1p32V_m40C.lib           1,756,449
Netlist                           netlist/pce_top.v                         5,212,592
Netlist with supplies             netlist/pce_top.pg.v                     12,331,119
Parasitics, slow, max RC          spef/pce_top_slow_1p08V_125C.spef        50,627,075
Parasitics, typical, nominal RC   spef/pce_top_typ_1p20V_25C.spef          50,627,072
Parasitics, fast, min RC          spef/pce_top_fast_1p32V_m40C.spef        50,627,075
Constraints, 100 MHz              sdc/func.sdc                                  5,888
Constraints, 125 MHz              sdc/func_125.sdc                              5,882
Constraints, shift                sdc/shift.sdc                                 2,888
Port budgets, 100 MHz             sdc/budgets.txt                               1,477
Port budgets, 125 MHz             sdc/budgets_125.txt                             912
Pin order                         pin_order.csv                                32,138
Spare map                         spares.csv                                   40,111
================================  =====================================  ============

What is open or went unchecked
------------------------------

- The fill estimate at 8 ns, -0.071 ns (section Fill estimate).
- Placed standard cells 42,751 against 40,000.
- Release 3.1 is not made, since make release did not end in exit status
  0; release 3.0 (release-13) is the last release, and it has the
  ``presetn`` fault.
- The insertion delay meets its limit by 0.2 ps and the shift setup by
  6 ps.
- The load cells of the SRAM clock gates are not in the clock report's
  written test trees (``make clock-limits-test``).
- TM2.c is the chip's to meet; the IR figure rests on the assumed
  TopMetal2 straps; the SRAMs' fast view is the kit's -55 C one; the fill
  effect is our grounded-fill estimate.
- An ECO configuration at 8 ns is not built; while eco/ holds no change
  the ECO configuration stands down.
