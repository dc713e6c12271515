Trial of the 125 MHz grade
==========================

Release 2.0's RTL and flow were run at commit e4f5a4b with the functional
constraints at CORE_PERIOD = 8, from synthesis through placement, the
tree, global and detailed routing, at 8 threads (trial t1 below). Every
endpoint under zero slack was timed at the slow corner with OCV (0.95 and
1.05) and 0.3 ns of setup uncertainty and sorted into path groups by
``make path-groups`` (scripts/path_groups.tcl and scripts/path_groups.py)
on three states of the layout: the placement with ideal clocks, the tree
stage's result with propagated clocks on placement estimates, and the
tree stage's result globally routed with the routing stage's layer
adjustments and its slew, load and fanout repair, before any timing
repair of that stage.

Synthesis at 8 ns gave 29,939 cells and 492,290 um2 of standard cells
against release 2.0's 29,683 and 489,066 um2 at 10 ns (+256 cells,
+3,224 um2), and read the macro read into ``u_regs.table_capture_q`` as its
latest path. The frozen bands then read 0.485 (A) and 0.503 (B) of this
netlist, over the 0.50 of the grade's target in band B.

Path groups of t1
-----------------

Endpoints and worst slack (ns) in each state; the levels are the logic
cells, buffers and inverters aside, on the group's worst path and the
most on any of its paths at global route.

============================  ===============  ===============  ===============  ========
Group                         placement        tree             global route     levels
============================  ===============  ===============  ===============  ========
macro read to register        404 / -0.465     404 / -0.701     404 / -0.784     0
APB table capture             32 / -0.465      32 / -0.700      32 / -0.827      0
S12 gain products (u_servo)   27 / -0.313      36 / -0.508      33 / -0.350      33 / 34
rate product S6 to S8         30 / -0.274      55 / -0.465      53 / -0.337      26 / 27
S6 elapsed time (u_vclock)    7 / -0.198       7 / -0.204       5 / -0.282       29 / 29
S9 path sum (u_delay)         1 / -0.031       1 / -0.098       none             32
S2 request hit (u_ingress)    none             none             1 / -0.287       7 / 7
matcher completion S2 to S3   none             none             2 / -0.173       9 / 13
event counters (u_regs)       none             none             1 / -0.013       23 / 23
integrator update S13         none             none             none
port paths                    none             none             none
all                           501              535              531
============================  ===============  ===============  ===============  ========

Routed, t1 ended with a worst setup slack of -0.80 ns after the routed
repairs (``u_ingress.s2_sv2_q[9]``, a macro read) and -0.80 ns under the
fill allowance, and its routed balance took 772 buffers.

Causes
------

- Macro read to register, APB table capture. No logic lies between the
  macro pins and the registers, which stand 52 to 74 um from the pins
  (``u_regs.table_capture_q`` included). The kit's slow-corner
  clock-to-output at the real clock slew and read load (7.52 ns on the
  two-port 1024x32, 7.39 ns on the 1024x64), with 5% OCV, the scan flop's
  0.36 ns setup and 0.3 ns of uncertainty, does not fit 8 ns while the tree
  balances the macro clock pins with the registers (within 0.15 ns).
- Gain products, rate product, elapsed time, path sum. Deep arithmetic in
  band B (26 to 34 levels), which the routed repair did not reach: its
  moves went by the worst end, the macro reads, which no repair can mend,
  and it stopped where a step gained less than it cost at the default
  price of area.
- Matcher completion, S2 request hit, event counters. Present only on
  global routes: the S2 capture registers of u_sv0 to u_sv2 stand beside
  the south row in band B, and their hits cross the middle row to the S3
  decision in band A through the channels between the middle row's SRAMs.

What answered each
------------------

No RTL change was needed: each group closed in the layout, so the
pipeline, its stage table and the latencies stay as they are.

- Macro reads and the APB table capture: every macro clock pin is built
  early by its design offset at nominal delay, derived from the kit's
  Liberty by flow/macro_offsets.py (commits c75a884, cf60d4e, e861b89).
  Trial t5 took 0.77 ns on the two-port and 0.64 ns on the one-port macros
  from a capture insertion of 1.90 ns, release 2.0's; its own capture
  registers came to 1.93 to 2.04 ns, and the offsets derived from 2.04 ns,
  0.79 and 0.65 ns, are the release's. The capture registers already stand
  beside the pins.
- Arithmetic groups: with the macro reads met, the repairs reach them; the
  routed repair prices area lower, closes the ends within reach and runs at
  high effort (e861b89), and aims at 0.15 ns on sign-off's parasitics.
- Crossing groups: the routed repair on sign-off's parasitics.
- Band B over 0.50: the bands share the frozen height as the netlist asks,
  the middle row moves north by one row, and the bands read 0.500 and
  0.496 (4412843); the pins keep interface/'s places.

The trials that led there, on the same netlist:

=====  =======================================================  ==========  ==========  ===========
Trial  Change against the one before                            tree        routed      fill allow.
=====  =======================================================  ==========  ==========  ===========
t1     release 2.0's flow at 8 ns                               -0.715      -0.799      -0.801
t2     macro pins at 0.63 and 0.50 ns (the plan's estimate)     +0.037      -0.049      -0.052
t3     bands shared by the netlist, pins frozen, macro balance  +0.032      -0.088      -0.469
t4     buffer step and sizes for the macro balance, repair      +0.033      +0.028      -0.381
       price, routed aim 0.15 ns
t5     derived offsets (0.77, 0.64 ns), nominal-delay balance,  +0.183      +0.145      +0.136
       repair at high effort
=====  =======================================================  ==========  ==========  ===========

The tree column is the tree stage's worst setup on placement estimates,
the routed one the routed repair's last figure on sign-off's extraction,
and the last the routed design with every data net's capacitance raised
15% (flow/route.tcl, FILL ALLOWANCE). In t5 the groups left on global
routes before the routing stage's repair were the rate product (34 ends,
-0.342 ns), the matcher completion (8, -0.280), the path sum (1, -0.179)
and the event counters (1, -0.030); the macro reads were met.

Not run or not kept: t2 to t4 were stopped at the routed database, and
their builds are not kept. The trials ran from scratch clones at 8
threads; the release runs at the flow's pinned 4 threads.
