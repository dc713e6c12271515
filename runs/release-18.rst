release-18: release 3.1, the presetn fix on a layout that meets the fill estimate
=================================================================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit e000f5b, with an empty build folder and an empty HOME. It built the
block once, at 8 ns, from the RTL to GDS, signed it off in both
configurations (pce at 10 ns and pce-125 at 8 ns), ran the density
variant, built the hand-off views of both grades beside the project's own
checks and the GDS comparison's own test, ran both grades' release bars
and last the fill timing estimate at each grade's period. Every step
passed and make release ended with exit status 0 after 107
minutes, so this run is release 3.1.

The RTL, the bench and the constraints are release-17's, which carry the
``presetn`` fix (commit 941861f; runs/release-17.rst): the netlist is the
same, 29,909 synthesized cells. What changed is the tree stage of the
flow (commit e000f5b): SRAM capture registers that placement left far from
their pins move to them before the tree is built, and registers with far
loads on paths near the clock get a buffer for them (sections Causes and
Trials). The stages before the tree, the outline, macro places, pins,
supply straps and spare plan are release-17's and release 3.0's.

Causes
------

Release-17's two misses at 8 ns came from placement, not from the
repairs, which then spent cells on what placement had left.

- The worst SRAM read of release-17, ``u_ts3.u_mem/A_DOUT[35]`` to
  ``u_tstore.s5_t4[35]`` (+0.048 ns at sign-off), had its capture register
  below ``u_ts3``, 356 um from its pin on the macro's north edge, where
  60 of the macro's other 63 capture registers stand within 75 um of
  theirs. Global placement left it 155 um off; the repair after placement
  and the legalizer took it round the macro. Three more registers of
  ``u_tstore.s5_t4`` stood 111 to 190 um off (centre to pin, as the flow
  measures it).
- ``u_vclock.s6_rate[13]``, on which the fill estimate failed, is the
  rate product's operand register, loaded from the snapshot of the image
  (``s5_image``, or the servo's write-back of the same client), not an
  SRAM capture register as release-17's record has it. It stood south of
  the middle row, beside the snapshot logic and its scan neighbour
  ``s6_rate[14]``, and drove four loads of the product about 420 um north
  of it, across the middle row: 455 um, 0.28 pF at 0.90 ns of slew from a
  drive-2 flop. Of release-17's 40 rate bits, 13 stood south of the
  middle row in this way. In release-17's tree database, 971 registers
  had a load more than 300 um away.

Both are mended in the tree stage (commit e000f5b, flow/cts.tcl). Before
the gates are placed and the tree is built, every register whose D input
an SRAM read data pin drives and which stands more than 100 um from that
pin moves to the pin, outside the halo, and the legalizer finds its site:
four registers in this layout (356, 190, 129 and 111 um). Behind the tree,
every register with a load more than 200 um off and under 1 ns of setup
slack on placement estimates gets a ``sg13g2_buf_8`` beside it for those
loads, the nearer loads staying on the flop: 249 registers, of which the
repairs after it kept 91 (section Cells by cause).

Trials
------

Every trial started from release-17's netlist and placement (the stages
before the tree are release-17's in all but t3, t4 and t5) and was routed with
the flow; none was signed off. The fill allowance is the routed repair's
pass with every data net's capacitance raised 15% (flow/route.tcl, FILL
ALLOWANCE), whose result matched the fill estimate within 2 ps in
release-17 (-0.072 against -0.0705 ns); insertion is ``make clock-report``
on the routed database with the flow's own extraction, which read
release-17's 2.2618 ns as sign-off's extraction does.

=====  ============================================  ==========  =========  ==========
Trial  Change against release-17's flow              Fill        Cells      Insertion
                                                     allowance
=====  ============================================  ==========  =========  ==========
t1     long outputs alone (200 um, 1.0 ns)           -0.034 ns   39,890     not run
t2     long outputs alone (150 um, 2.0 ns)           -0.172 ns   41,802     not run
t3     t1 and capture registers moved after global   +0.091 ns   38,203     2.447 ns
       placement (two moved)
t4     t3 with long outputs under 0.5 ns             +0.164 ns   38,657     2.552 ns
t5     t1 and capture registers moved after the      +0.144 ns   38,739     2.278 ns
       repair and legalization of the placement
t6     t1 and capture registers moved behind the     -0.434 ns   41,967     3.064 ns
       tree
t7     t5 and every clock cell below a gate on the   +0.185 ns   not run    2.341 ns
       way to a pin later than 2.22 ns sized up
t8     t7 at 2.18 ns                                 +0.158 ns   not run    2.397 ns
t9     t1 and capture registers moved before the     +0.093 ns   40,765     2.234 ns
       tree (the flow of this run)
=====  ============================================  ==========  =========  ==========

- t1 and t2: the rate product closed, and the fill allowance then ended
  on the SRAM read into ``u_tstore.s5_t4[35]`` (-0.034 ns; -0.006 ns on
  sign-off's parasitics without the allowance), which no repair can mend
  while the register stands off its pin. More buffers (t2, 602 against
  257 placed) cost cells and slack.
- t3 and t4: with the capture registers at their pins the allowance and
  the cells were met, but the moves changed the scan chains, the
  placement and so the tree, which came out with 14 levels instead of 13
  (builder's latency 1,125 to 2,049 ps against 956 to 1,894) and 0.19 to
  0.29 ns over the insertion limit.
- t5: moved after legalization, two more registers qualify (four in all);
  the tree kept 13 levels but its latest pin came out 16 ps over the
  limit.
- t6: registers moved behind the tree keep their old clock wires, which
  then run up to 356 um: skew 0.93 ns.
- t7 and t8: sizing up the clock cells below the late gates loaded the
  gates, whose one size is small, and made the latest pin later. Not
  kept.
- t9: the moves come before the gates are placed on their pins and the
  tree is built, and nothing before the tree changes: the tree builder's
  latency came out 886 to 1,822 ps, and every figure was met. The
  release's build reproduced t9's tree database byte for byte.

The trials ran from clones with build folders under /var/cache, at the
flow's 4 threads, two side by side; their builds are not kept.

Verdicts
--------

Both sign-offs passed on the one build, each with its grade's power and
static drop among its goals:

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pce-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density variant ended in ``SIGNOFF PARTIAL pce-density (not signed
off): 0 passed; open: drc`` with rule/TM2.c alone, the chip's TopMetal2.
The own checks passed: the spare check (59 clusters, 649 spares, 1.57% of
41,414 placed cells, every register within 150 um of a whole cluster,
worst 136.1 um at ``u_ingress.s2_sv1_q[4]``), the manufacturability rules
on the DEF and the GDS (``MFG PASS``, longest trunk wire off Metal4 and
Metal5 0.73 um), the four-state reset simulation on the RTL and the netlist
(six ``XCHECK PASS``), the scan trace and shift (5,304 flops in 8 chains of
663), and the clock report (``CLOCK REPORT PASS``: register skew 0.209 ns,
insertion 2.234 ns against 2.262 ns, 14 SRAM offsets within their
windows). The GDS comparison's own test passed. Sign-off's equivalence
check proved every output, register and macro input of the routed netlist
equal to the synthesized one at both grades, and gatesim passed all 11
runs of tb/runs on the synthesized and the routed netlist at both grades
(22 of 22 each).

The release bars (``--release``, each in its own folder) passed for both
grades, the record check 18 of 18 against runs/signoff.csv:

    SIGNOFF PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce-125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Slow corner with max RC where timing is named; release-13 is release 3.0.

============================================  ================  ================  ================
Figure                                        release-13        release-17        release-18
============================================  ================  ================  ================
Setup, func, 8 ns                             +0.122 ns         +0.048 ns         +0.174 ns
Setup, func, 10 ns                            +2.122 ns         +2.048 ns         +2.174 ns
Setup, 8 ns, with grounded fill (estimate)    +0.121 ns         -0.071 ns         +0.066 ns
Setup, 10 ns, with grounded fill (estimate)   +2.121 ns         +1.929 ns         +2.066 ns
Hold, fast corner                             +0.093 ns         +0.079 ns         +0.089 ns
Hold, func, slow corner                       +0.306 ns         +0.294 ns         +0.311 ns
Setup, shift                                  +18.985 ns        +18.966 ns        +18.968 ns
Power, 125 / 100 MHz                          45.54 / 41.16 mW  44.91 / 40.64 mW  45.05 / 40.78 mW
Static drop VDD, 125 / 100 MHz                0.134 / 0.113%    0.136 / 0.111%    0.126 / 0.105%
Static drop VSS, 125 / 100 MHz                0.142 / 0.118%    0.149 / 0.122%    0.144 / 0.123%
Skew / insertion, register clock pins         0.204 / 2.140 ns  0.168 / 2.262 ns  0.209 / 2.234 ns
SRAM clock offsets, two-port (0.79-0.89)      0.804-0.879 ns    0.806-0.875 ns    0.811-0.870 ns
SRAM clock offsets, one-port (0.65-0.75)      0.660-0.679 ns    0.680-0.731 ns    0.664-0.681 ns
Synthesized cells                             29,939            29,909            29,909
Placed standard cells, spares aside           41,949            42,751            40,765
Cell area                                     699,778 um2       700,360 um2       683,049 um2
Hold buffers                                  870               810               705
SRAM tie cells                                210               210               210
Port register skew                            97 ps             73 ps             87 ps
Clock pin slew, typical                       86 ps             73 ps             80 ps
============================================  ================  ================  ================

The band utilization of the scan netlist, 0.4965 and 0.4971, is
release-17's, since the netlist is the same. The worst setup path at 8 ns
is an SRAM read, ``u_ts0.u_mem/A_DOUT[31]`` to ``u_tstore.s5_t1[31]``,
and ``u_tstore.s5_t4[35]``, release-17's worst, is no longer among the
worst. The power by group and by unit of each grade is in
runs/release-18-power*.csv, and the excerpts of the reports are in
runs/release-18-report.txt (scripts/run_excerpt.py).

Fill estimate
-------------

Both estimates passed, with no pin over a slew, capacitance or fanout
limit with the fill (runs/release-18-fill-timing.txt at 10 ns,
runs/release-18-fill-timing-125.txt at 8 ns). At 8 ns the worst setup
with grounded fill is +0.066 ns, on ``u_vclock.s6_rate[13]`` to
``u_vclock.s7_product_low[67]``, where the same register's worst path
reads +0.178 ns without fill in the estimate's own timing; at 10 ns it is
+2.066 ns on the same path. Fast hold with fill is +0.090 ns. On
sign-off's worst path at 8 ns, the SRAM read into ``u_tstore.s5_t1[31]``,
the fill changes setup by +0.009 ns. The fill adds 9.3% to the
capacitance of all nets (release-17: 9.7%).

``s6_rate[13]`` now drives two cells within 8 um: a buffer to its scan
neighbour, and an inverter whose chain of drivers carries the value
across the middle row to the product. The register still stands south of
the row, and the wire across it is what the fill slows. The routed
repair's fill allowance pass started at -0.031 ns and ended at +0.093 ns
by resizing 30 cells, where release-17's put in 2,759 buffers and
stopped at -0.072 ns.

Cells by cause
--------------

``make cell-causes`` on the final DEF (placed standard cells, spares
apart):

==================================  ==========  ==========  ========
Cause                               release-17  release-18    change
==================================  ==========  ==========  ========
antenna diodes                             632         678       +46
clock tree                               1,646       1,615       -31
hold buffers at SRAM inputs                 14          37       +23
hold buffers at scan data inputs            35          24       -11
hold buffers at other ends                 761         644      -117
SRAM tie cells                             210         210        +0
port buffers                               531         531        +0
scan lockups and their ties                  2           2        +0
long register output buffers                 -          91       +91
slew, load and fanout repair             2,402       2,674      +272
timing repair                           17,923      14,019    -3,904
other tie cells                            750         750        +0
synthesis                               17,845      19,490    +1,645
standard cells                          42,751      40,765    -1,986
spare cells                                649         649        +0
==================================  ==========  ==========  ========

Of the 249 long-output buffers placed behind the tree, the repair at the
tree stage kept 98 and 91 reach the final layout; 11 of those serve SRAM
capture registers. The repairs rebuild 10,417 synthesized cells against
12,062 in release-17 and add 14,019 cells for timing against 17,923: the
fill allowance pass, which put in 2,759 buffers in release-17, resized 30
cells and put in none, and the first routed repair put in 2,269 buffers
for 26 ends under its 0.15 ns aim. The count, 40,765, is under release
3.0's 41,949 and over the grade's 40,000, which stays open in
signoff/pending (key cells).

Worst paths of each mode and corner
-----------------------------------

The 125 MHz grade (8 ns), from its sign-off report (``python3 scripts/slack_paths.py``):

=====  ===============  ============  ==========  ===========================================  ========================================  ======
Mode   Corner           Check         Slack (ns)  Start                                        End                                       Status
=====  ===============  ============  ==========  ===========================================  ========================================  ======
func   slow_1p08V_125C  setup         +0.174      u_ts0.u_mem/A_DOUT[31]                       u_tstore.s5_t1[31]$_DFF_P_/D              pass
func   slow_1p08V_125C  output_setup  +1.368      u_result.res_data[27]$_DFF_P_/Q              res_data[27]                              pass
func   slow_1p08V_125C  hold          +0.311      u_matcher.s3_seq_word[22]$_DFF_P_/Q          u_sv3.u_mem/B_DIN[22]                     pass
func   slow_1p08V_125C  output_hold   +0.440      u_regs.cmd_wdata_q[19]$_DFF_P_/Q             scan_out[0]                               pass
func   typ_1p20V_25C    setup         +2.906      u_vclock.s6_rate[13]$_DFF_P_/Q               u_vclock.s7_product_low[68]$_DFF_P_/D     pass
func   typ_1p20V_25C    output_setup  +2.328      u_result.res_data[27]$_DFF_P_/Q              res_data[27]                              pass
func   typ_1p20V_25C    hold          +0.177      u_regs.gen_profile[6].gain_q[3]$_DFF_PN0_/Q  u_regs.core_ready_q$_DFFE_PN0P_/SCD       pass
func   typ_1p20V_25C    output_hold   +0.266      u_regs.cmd_wdata_q[19]$_DFF_P_/Q             scan_out[0]                               pass
func   fast_1p32V_m40C  setup         +3.737      ing_valid                                    u_ingress.u_s0_gate.u_cell_copy_1/GATE    pass
func   fast_1p32V_m40C  output_setup  +2.869      u_result.res_data[27]$_DFF_P_/Q              res_data[27]                              pass
func   fast_1p32V_m40C  hold          +0.089      u_servo.s12_offset[7]$_DFF_P_/Q              u_servo.s13_offset_short[17]$_DFF_P_/SCD  pass
func   fast_1p32V_m40C  output_hold   +0.164      u_result.res_data[109]$_DFF_P_/Q             res_data[109]                             pass
shift  slow_1p08V_125C  setup         +18.968     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  slow_1p08V_125C  output_setup  +27.366     u_matcher.dreq_desc[20]$_DFF_P_/Q            dreq_desc[20]                             pass
shift  slow_1p08V_125C  hold          +0.311      u_matcher.s3_seq_word[22]$_DFF_P_/Q          u_sv3.u_mem/B_DIN[22]                     pass
shift  slow_1p08V_125C  output_hold   +0.440      u_regs.cmd_wdata_q[19]$_DFF_P_/Q             scan_out[0]                               pass
shift  typ_1p20V_25C    setup         +19.133     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  typ_1p20V_25C    output_setup  +28.328     u_result.res_data[27]$_DFF_P_/Q              res_data[27]                              pass
shift  typ_1p20V_25C    hold          +0.177      u_regs.gen_profile[6].gain_q[3]$_DFF_PN0_/Q  u_regs.core_ready_q$_DFFE_PN0P_/SCD       pass
shift  typ_1p20V_25C    output_hold   +0.266      u_regs.cmd_wdata_q[19]$_DFF_P_/Q             scan_out[0]                               pass
shift  fast_1p32V_m40C  setup         +19.226     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  fast_1p32V_m40C  output_setup  +28.861     u_matcher.dreq_valid$_DFF_PN0_/Q             dreq_valid                                pass
shift  fast_1p32V_m40C  hold          +0.089      u_servo.s12_offset[7]$_DFF_P_/Q              u_servo.s13_offset_short[17]$_DFF_P_/SCD  pass
shift  fast_1p32V_m40C  output_hold   +0.164      u_result.res_data[109]$_DFF_P_/Q             res_data[109]                             pass
=====  ===============  ============  ==========  ===========================================  ========================================  ======

The 100 MHz grade (10 ns), setup and hold:

=====  ===============  =====  ==========  ===========================================  ========================================  ======
Mode   Corner           Check  Slack (ns)  Start                                        End                                       Status
=====  ===============  =====  ==========  ===========================================  ========================================  ======
func   slow_1p08V_125C  setup  +2.174      u_ts0.u_mem/A_DOUT[31]                       u_tstore.s5_t1[31]$_DFF_P_/D              pass
func   slow_1p08V_125C  hold   +0.311      u_matcher.s3_seq_word[22]$_DFF_P_/Q          u_sv3.u_mem/B_DIN[22]                     pass
func   typ_1p20V_25C    setup  +4.334      ing_valid                                    u_ingress.u_s0_gate.u_cell_copy_1/GATE    pass
func   typ_1p20V_25C    hold   +0.177      u_regs.gen_profile[6].gain_q[3]$_DFF_PN0_/Q  u_regs.core_ready_q$_DFFE_PN0P_/SCD       pass
func   fast_1p32V_m40C  setup  +5.037      ing_valid                                    u_ingress.u_s0_gate.u_cell_copy_1/GATE    pass
func   fast_1p32V_m40C  hold   +0.089      u_servo.s12_offset[7]$_DFF_P_/Q              u_servo.s13_offset_short[17]$_DFF_P_/SCD  pass
shift  slow_1p08V_125C  setup  +18.968     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  slow_1p08V_125C  hold   +0.311      u_matcher.s3_seq_word[22]$_DFF_P_/Q          u_sv3.u_mem/B_DIN[22]                     pass
shift  typ_1p20V_25C    setup  +19.133     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  typ_1p20V_25C    hold   +0.177      u_regs.gen_profile[6].gain_q[3]$_DFF_PN0_/Q  u_regs.core_ready_q$_DFFE_PN0P_/SCD       pass
shift  fast_1p32V_m40C  setup  +19.226     u_apb.rdata_q[0]$_DFFE_PN0P_/Q               scan_lockup_7_0/D                         pass
shift  fast_1p32V_m40C  hold   +0.089      u_servo.s12_offset[7]$_DFF_P_/Q              u_servo.s13_offset_short[17]$_DFF_P_/SCD  pass
=====  ===============  =====  ==========  ===========================================  ========================================  ======

Hand-off
--------

``make handoff`` built the views of both grades from the final database,
with its interface, grade, abstract, SDC and model checks passing; the
pin order's 538 rows and the abstract's 669 pin shapes equal interface/.
The hand-off SDC's reference registers lie within 9.1 ps of every corner's
pick and its port slacks within 9.2 ps of the block's (25 ps allowed), and
the models read no hold more than 2.3 ps better than the netlist (slow;
1.6 ps typical, 1.2 ps fast, against the 10 ps bar).

================================  =====================================  ============
View                              File                                   Size (bytes)
================================  =====================================  ============
Layout, with the block's fill     gds/pce_top.gds                         108,822,706
Abstract                          lef/pce_top.lef                             284,796
Timing model, slow, max RC        lib/pce_top_slow_1p08V_125C.lib           1,737,932
Timing model, typical, nominal    lib/pce_top_typ_1p20V_25C.lib             1,745,657
Timing model, fast, min RC        lib/pce_top_fast_1p32V_m40C.lib           1,744,296
Netlist                           netlist/pce_top.v                         5,034,151
Netlist with supplies             netlist/pce_top.pg.v                     12,169,825
Parasitics, slow, max RC          spef/pce_top_slow_1p08V_125C.spef        51,555,414
Parasitics, typical, nominal RC   spef/pce_top_typ_1p20V_25C.spef          51,555,411
Parasitics, fast, min RC          spef/pce_top_fast_1p32V_m40C.spef        51,555,414
Constraints, 100 MHz              sdc/func.sdc                                  5,999
Constraints, 125 MHz              sdc/func_125.sdc                              5,993
Constraints, shift                sdc/shift.sdc                                 2,948
Port budgets, 100 MHz             sdc/budgets.txt                               1,477
Port budgets, 125 MHz             sdc/budgets_125.txt                             912
Pin order                         pin_order.csv                                32,138
Spare map                         spares.csv                                   40,111
================================  =====================================  ============

What is open or went unchecked
------------------------------

- Placed standard cells 40,765 against 40,000 (section Cells by cause).
- Not every register with a far load has a buffer: only those under 1 ns
  of setup slack behind the tree get one, and the repairs take out those
  that do not pay. The fill estimate is the test of the rest.
- The load cells of the SRAM clock gates are not in the clock report's
  written test trees (``make clock-limits-test``).
- TM2.c is the chip's to meet; the IR figure rests on the assumed
  TopMetal2 straps; the SRAMs' fast view is the kit's -55 C one; the fill
  effect is our grounded-fill estimate.
- No ECO or metal change was made for this release, and eco/ holds none;
  the ECO configuration at 10 ns stands down, and one at 8 ns is not
  built.
