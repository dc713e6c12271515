Anticline-PCE integration notes
===============================

The block ``pce_top`` is one flat hard macro with nine SRAMs, signal
routing on Metal1 to Metal5 and its supply pins on TopMetal1. It leaves
TopMetal2 to the chip, together with one Metal5 track in three. These notes
give what the chip top needs to place, route, feed and time it. Ports,
registers and behaviour are in the interface notes (Anticline-PCE
interface), and the derivations in the specification.

Outline and pins
----------------

The outline is fixed at 1.5:1, wide west to east, and is derived in the
specification from the scan netlist at RTL freeze. The ingress stream and
``core_clk`` enter on the west edge over the upper logic band. The
descriptor stream leaves at the east end of the upper band and the result
stream at the east end of the lower band. APB, ``pclk``, both resets and
scan sit on the south edge under the south-west channel. The exact order
and coordinates of every pin are in the pin order file of the hand-off.

Metal5 and TopMetal2
--------------------

* Nothing of the block is drawn on TopMetal2.
* One Metal5 track in three is kept empty over the whole block, for the
  chip's timestamp-distribution and port-status buses. The reserved tracks
  are 0.20 um wide at y = 0.63 + 1.26 k um from the block origin (k = 0, 1,
  2 and so on), so every cell rail lies midway between two of them. The
  block's abstract leaves these tracks open.
* The block's Metal5 grid stripes are at most 0.58 um wide and each
  TopVia1 landing is a single cut, so a chip wire on a reserved track keeps
  the kit's width-dependent Metal5 spacing (rules M5.b and M5.e).

Power
-----

The supplies are VDD and VSS on TopMetal1 straps, 4 um wide and upright,
alternating between the supplies every 20 um. VDD straps lie at x = 19.6 +
40 k um and VSS straps at x = 39.6 + 40 k um. The chip feeds them from its
own TopMetal2 straps through TopVia2 where the two cross.

Sign-off took the chip's TopMetal2 straps as below. The block is fed at
every crossing of a TopMetal2 strap with a TopMetal1 strap of the same
supply, which gives 594 feed points on VDD and 520 on VSS.

======  ==========  ==============================  ===============
Supply  Direction   Positions (y from the origin)   Pitch
======  ==========  ==============================  ===============
VDD     horizontal  100, 300, ... 1,700 um (9)      200 um
VSS     horizontal  200, 400, ... 1,600 um (8)      200 um
======  ==========  ==============================  ===============

The static IR drop limit of the specification is 3% per rail for the chip
and the block together, since the two drops add. The block takes 2% and
release-13 (release 3.0) measured 0.113% on VDD (1.36 mV) and 0.118% on
VSS (1.42 mV) at 100 MHz, and 0.134% (1.61 mV) and 0.142% (1.70 mV) at
125 MHz, with the feed points above.
The chip must keep its own drop, from its supply to those feed points,
within the remaining 1%. The strap positions are an assumption until the
chip fixes its straps, and the block's drop must be checked again with
the chip's real positions.

Fill and density
----------------

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline,
so the chip's fill cannot reach inside the block. The block's GDS therefore
carries its own fill. We add it to the merged GDS only, as plain shapes in
the top cell. The routed database, the netlists and the parasitics do not
contain it. Tiles are placed in passes, each in the space the earlier
passes left, and every tile lies on the 5 nm grid.

=====================  ==========================================  =========================================
Layer                  Tiles (um)                                  Keep-out
=====================  ==========================================  =========================================
Activ and GatPoly      3.8 x 3.8 Activ crossed by a 4.2 x 1.0      1.1 um from every cell and SRAM outline
                       GatPoly bar, 5.0 pitch. Then 1.5 x 1.5      and from the block's edge
                       Activ, 2.5 pitch
Metal1, Metal3         4.8 x 2.4, 4.8 x 1.0 and 1.0 x 1.0, gaps    Metal1 0.42 um, Metal3 0.6 um from the
                       of 0.6, long side along x                   block's metal and edge. Off the SRAMs
Metal2, Metal4         2.4 x 4.8, 1.0 x 4.8 and 1.0 x 1.0, gaps    0.6 um from the block's wires, pins and
                       of 0.6, long side along y                   edge. Off the SRAMs
Metal5                 Drawn Metal5 strips 0.58 wide and at most   0.24 um from a 0.20 um chip wire on each
                       10.0 long, gaps of 0.21, long side along    reserved track. 0.6 um from the block's
                       x, centred midway between two reserved      wires, vias, pins and edge. Only where
                       tracks                                      both regular tracks are free
TopMetal1              6.0 x 6.0, gaps of 3.0                      3.0 um from the straps and the edge
TopVia2, TopMetal2     none                                        the chip's layers
=====================  ==========================================  =========================================

Fill on Activ to Metal4 and TopMetal1 is on the kit's filler datatype.
Metal5 filler does not fit between two reserved tracks, because it needs
1 um of width and 0.42 um to the chip's wire on each side. Metal5 therefore
takes floating strips on the drawn layer, also over the SRAMs, away from
their grid stripes. Their edges lie on the abstract's blockage edge,
0.34 um from each track's centre line, so a chip wire on a reserved track
must be at most 0.20 um wide and centred on it. The chip's buses on the
reserved tracks run beside these strips over most of the block, and the
chip's extraction sees them only in the GDS.

The SRAMs are the kit's and keep their own Activ, GatPoly and Metal1 to
Metal4. TopMetal1 over them is filled. Fill on Metal2 to Metal5 stands
0.6 um from the block's wires, over the kit's 0.42 um, because sign-off
extracts the database without it. Its effect on timing is estimated in
section Fill and timing.

The block is signed off with the decks of a plain block. The kit's density
rules run on the same merged GDS in a variant of the sign-off of its own,
pce-density (``make signoff-density``, part of ``make signoff``). In run
release-04 every density rule of the layers that the block draws passed,
every 800 x 800 um window on Metal5 among them. The variant's one listed
item is the global TopMetal2 minimum (TM2.c): TopMetal2 is the chip's, the
block draws none, and the chip's straps and fill must bring it into range.
The table gives global densities in percent: without fill as the fill step
measures them, with fill as the variant's density run reported them in
release-04.

=========  ============  =========  =======  =======
Layer      Without fill  With fill  Minimum  Maximum
=========  ============  =========  =======  =======
Activ      31.85         36.54      35       55
GatPoly    20.88         22.15      15
Metal1     28.36         42.16      35       60
Metal2     23.55         39.44      35       60
Metal3     27.90         40.79      35       60
Metal4     27.51         44.52      35       60
Metal5     14.50         39.91      35       60
TopMetal1  19.67         39.50      25       70
TopMetal2  0             0          25       70
=========  ============  =========  =======  =======

Fill and timing
~~~~~~~~~~~~~~~

Sign-off extracts the routed database, which holds no fill. Our own
estimate, ``make fill-timing``, times the block with its metal fill at the
RC that sign-off takes at each corner: max RC at the slow corner and min RC
at the fast one.

The metal fill of the merged GDS is put into a copy of the database as
grounded wiring of VSS, since the extractor takes no floating metal.
Activ and GatPoly fill are not extracted. Both copies are extracted in the
router with the kit's OpenRCX rules, the same file that sign-off uses, and
with sign-off's resistance per cut. The database holds a tenth of these
values on every via layer above Cont, so each cut layer is set before
extraction:

=========  ===========
Layer      Ohm per cut
=========  ===========
Cont       22
Via1 to 4  20
TopVia1    4
TopVia2    2.2
=========  ===========

Both extractions are at nominal RC. Sign-off writes each corner's SPEF
from one such extraction and changes only the capacitance unit in its
header (section Parasitics), so the capacitance is scaled and the
resistance is not. We take that unit from sign-off's SPEF of each corner
and give it to our extraction with and without fill, so every run sees
sign-off's scaling of its corner. Each mode (func and shift) is then timed
at the slow and fast corners in OpenSTA, one corner a session, with the
kit's libraries of that corner and the block's SDC of the mode.

Grounded fill takes all of its coupling to ground, so the capacitance that
it adds to a net bounds that of floating fill from above. The slack is not
bounded in the same way, because the clock nets gain capacitance too.

The report of ``make fill-timing`` contains:

- sign-off's worst setup and hold path of each mode and corner, timed
  without and with fill, and the estimate, which is sign-off's slack plus
  the change with fill
- the worst five pins against the slew limit and against the capacitance
  limit in every run, with and without fill, each with its value, limit
  and margin, and the count of pins over
- the worst slew on clock and data pins, and the capacitance of the nets
  that gain most
- the worst slack of the run without fill against sign-off, and our
  extraction's capacitance against sign-off's, as calibration

A limit is the tighter of Liberty's and the SDC's. ``make fill-timing``
fails if, with the fill in, any pin is over its slew or capacitance limit,
the worst setup or hold slack of a run is negative, or an estimate on
sign-off's paths is negative, and the failure names the worst pins or the
path. Fanout is listed only if it differs with and without fill, which is
also a failure, because the fill adds no load. A run at another
capacitance unit than sign-off's, an extraction at other via resistances,
a functional run or a sign-off report at another ``core_clk`` period than
the estimate's, and a missing or unreadable line of any log fail as well.
``make fill-timing-test`` shows each of these checks failing on a bad
input from tests/cases. A failed report is kept as fill_timing.failed.txt
in the build folder, with its failures at the end.

The estimate times the functional mode at CORE_PERIOD, against the
sign-off report of the grade with that period (FILL_TIMING_SIGNOFF). ``make
release`` ends with it at both grades, at 10 ns against build/signoff/pce
into build/flow/fill_timing and at 8 ns against build/signoff/pce-125 into
build/flow/fill_timing_125, so a limit that the fill breaks at either grade
stops the release.

In release-04 no pin went over a limit with the fill in, and on sign-off's
worst paths setup was estimated at +0.374 ns and fast hold at +0.091 ns
(runs/release-04.rst).

The routed repair allows for the fill, since sign-off does not see it.
Once the repairs on sign-off's parasitics are done, setup at the slow
corner is repaired once more, to a margin of 0.25 ns, on the same
parasitics with the wire capacitance of every data net raised by 15%; the
clock nets keep theirs, because the tree has been balanced as it stands
(flow/route.tcl, FILL ALLOWANCE). The factor is taken from release-08,
whose estimate failed with setup at -0.291 ns on the matcher's completion
path (``u_matcher.s2_source_hit[0]`` to ``u_matcher.s3_complete``), a path
that crosses the middle row four times over nets of 0.25 to 0.35 pF: on
that run's parasitics the raised capacitance gave 7 ends under zero and a
worst slack of -0.31 ns, where the estimate with grounded fill gave 6 ends
and -0.29 ns. On release-08's layout the step resized 12 cells and the
estimate with fill read +0.161 ns, sign-off's slacks and power unchanged
(trial t15). In release-10 (release 2.0) it resized 13 cells, and the
estimate read +0.213 ns of setup with fill at the slow corner, with no pin
over a limit (runs/release-10.rst).

The router's extraction is not sign-off's. On the same database most
nets come out slightly higher here and some lower, so the run without fill
does not read exactly sign-off's slack and loads, and the report gives
both differences. The estimate on sign-off's paths adds only the change
with fill.

Clocks and resets
-----------------

``core_clk`` (100 MHz, or 125 MHz in the 125 MHz grade) and ``pclk``
(50 MHz) are asynchronous, and the block synchronizes every crossing
itself. In the shift mode both clock pins carry the tester's 25 MHz shift
clock in one phase. Both grades share one layout, and the chip's port
budgets keep their share of the ``core_clk`` cycle at each grade:

==================  =============  =============  ==============
Ports               Outside share  At 10 ns       At 8 ns
==================  =============  =============  ==============
``ing_`` inputs     35%            3.5 ns         2.8 ns
``dreq_`` outputs   40%            4.0 ns         3.2 ns
``res_`` outputs    50%            5.0 ns         4.0 ns
``apb_``            on ``pclk``    9.0 ns         9.0 ns
==================  =============  =============  ==============

The crossings between the clocks are bounded to one ``core_clk`` period
at each grade.

The chip's clock tree must allow for the block's insertion delay below,
from the clock pin to the register clock pins. The figures were read by
the hand-off's timer on the routed database of release-04 (commit
36fcb55), each corner with the hand-off parasitics of its own RC and with
the 5% derates applied. Earliest and latest cover every register and SRAM
clock pin. The mean is taken over the flops, midway between early and
late, and is what the port budgets count from.

==========  ===============  ========  =====  ======
Clock       Corner           Earliest  Mean   Latest
==========  ===============  ========  =====  ======
core_clk    slow_1p08V_125C  1.559     1.749  2.027
core_clk    typ_1p20V_25C    0.982     1.127  1.309
core_clk    fast_1p32V_m40C  0.648     0.772  0.907
pclk        slow_1p08V_125C  0.462     0.501  0.539
pclk        typ_1p20V_25C    0.291     0.317  0.343
pclk        fast_1p32V_m40C  0.192     0.211  0.229
==========  ===============  ========  =====  ======

All figures are in ns. A chip flop clocked straight from the block's clock
pin, with none of this delay, misses hold into the block by up to 0.98 ns
at the slow corner (``ing_record[3]`` in the model check's wrapper).

Both resets are asserted asynchronously and released through the block's
own synchronizers. Their minimum lengths are given below, and the chip
must hold each reset low for at least that long.

==============  =======================  =========
Reset           Minimum length           At least
==============  =======================  =========
``core_rst_n``  4 ``core_clk`` cycles    40 ns
``presetn``     4 ``pclk`` cycles        80 ns
==============  =======================  =========

Scan
----

Eight chains run from ``scan_in`` to ``scan_out`` on the south edge,
balanced within 10%. ``scan_en`` and ``test_mode`` are held low in use.

Hand-off views
--------------

We hand the routed block to chip integration as the views below. ``make
handoff`` builds them into build/handoff/ from the final database, DEF and
GDS of the base, or of the metal change where eco/ holds one, which ``make
eco`` leaves on top of ``make gds`` (``make signoff`` runs them all). It takes one
copy of the three together, so that every view comes from the same
database, and it fails where a check on the views fails.

The block has two speed grades on the one layout: 100 MHz (``core_clk`` at
10 ns, signed off by signoff/pce.toml) and 125 MHz (8 ns,
signoff/pce-125.toml). Every view but the functional constraints serves
both grades. The 100 MHz grade keeps the file names of the earlier
releases, and the 125 MHz grade's files carry the suffix ``_125``. Scan
shift runs at the tester's 25 MHz in either grade, so sdc/shift.sdc serves
both.

==================  ========================================  =============================================
View                File                                      Use
==================  ========================================  =============================================
Layout              gds/pce_top.gds                           The block merged with the kit's cell and SRAM
                                                              layouts and its own fill, for the chip's
                                                              merge, DRC and LVS.
Abstract            lef/pce_top.lef                           Placement of the block and routing over it.
Timing models       lib/pce_top_slow_1p08V_125C.lib,          Chip timing in functional mode: setup at the
                    lib/pce_top_typ_1p20V_25C.lib,            slow corner, hold at the slow and fast
                    lib/pce_top_fast_1p32V_m40C.lib           corners. Each holds the block at its
                                                              corner's RC.
Netlist             netlist/pce_top.v                         Simulation, equivalence and flat timing. Fill
                                                              cells are left out, antenna diodes stay in.
Netlist, supplies   netlist/pce_top.pg.v                      LVS. Every cell, fill included, with its VDD
                                                              and VSS connections.
Parasitics          spef/pce_top_slow_1p08V_125C.spef,        Flat timing of the block with
                    spef/pce_top_typ_1p20V_25C.spef,          netlist/pce_top.v, at max, nominal and min
                    spef/pce_top_fast_1p32V_m40C.spef         RC.
Constraints         sdc/func.sdc, sdc/shift.sdc,              The block's constraints in each mode, and
                    sdc/budgets.txt                           the port budgets that they set, at 100 MHz.
Constraints, 8 ns   sdc/func_125.sdc, sdc/budgets_125.txt     The functional constraints and port budgets
                                                              at 125 MHz. Shift mode as above.
Pin order           pin_order.csv                             Edge, position, layer and direction of every
                                                              signal port bit, as in the interface record
                                                              of release 1.0.
Spare map           spares.csv                                Cluster, kind, instance, place and state
                                                              (free or used) of every spare cell, for the
                                                              next metal change.
==================  ========================================  =============================================

The hand-off runs these checks and stops on any failure. ``make
handoff-test`` shows each of them failing on a bad input.

===========  ======================================================  ==================================
Check        What must hold                                          Bad input that it fails on
===========  ======================================================  ==================================
Abstract     No shape on TopMetal2, every reserved Metal5 track      A blockage on TopMetal2 and over
             open, and every pin where the DEF places it             the tracks. A DEF with
                                                                     ``ing_valid`` moved.
GDS          Every pin label and pin shape, and the outline, as in   The same moved pin
             the DEF, and every pin order row at its label
Interface    The pin order, and the layer and rectangle of every     A pin order with two pins swapped.
             pin shape of the abstract, as in the record of          An abstract with ``res_valid``
             release 1.0                                             moved
Grades       Each grade's period is the one that its sign-off        The 100 MHz configuration at 8 ns
             configuration sets
Constraints  Each SDC reads on its own in OpenSTA at every corner,   The block's own SDC, a port name
             with no error, warning or unconstrained endpoint, and   that matches nothing, and the
             times every port as the block's SDC does at the         result outputs left without a
             grade's period                                          delay. The 125 MHz SDC with the
                                                                     period taken from CORE_PERIOD. The
                                                                     writer given no CORE_PERIOD
Models       Each model times a wrapper as the netlist does at the   The slow model at the fast corner.
             same RC, under each grade's SDC, and reads no hold      A netlist log with one hold slack
             more than 10 ps better                                  15 ps lower, in each grade's check
Corners      Each output is faster at the fast corner                The slow and fast models swapped
Parasitics   Each corner's file is scaled from an unscaled           A SPEF that is already scaled
             extraction
===========  ======================================================  ==================================

Abstract
~~~~~~~~

* Every layer that the block uses (Metal1 to Metal5 and TopMetal1) is
  blocked over the whole outline, except the reserved Metal5 tracks.
* Over each reserved track the blockage stops 0.34 um either side of its
  centre line (half of a 0.20 um chip wire plus the kit's 0.24 um
  wide-metal spacing). The block's own Metal5 keeps the kit's spacing to a
  0.20 um wire on every reserved track, as the manufacturability check
  shows.
* The supply pins VDD and VSS are the TopMetal1 straps. The block draws
  nothing on TopVia2 or TopMetal2.
* Signal pins are on Metal3 on the west and east edges and on Metal2 on the
  south edge, except ``core_clk``, which is on Metal5 (centre at y =
  1,248.66 um, the centre line of a slot) between two reserved tracks, so that the double-width trunk
  leaves it at full width. The pins carry the antenna figures of the nets
  behind them.

Constraints
~~~~~~~~~~~

The block's own SDC files count every port delay from the mean clock
arrival at its registers, through a procedure of the sign-off tools that the
chip does not have. The hand-off writes them out without it. Each port
delay names its clock and one reference register for every corner, and
the files read in any timer that has the kit's libraries, the netlist and
its parasitics.

The block's functional SDC takes ``core_clk``'s period from the
environment variable CORE_PERIOD, and its ingress, descriptor and result
budgets are 35%, 40% and 50% of that period outside the block. The crossing
and reset bounds are one period. Each grade's hand-off SDC is written at
its period with every such value resolved, so it needs no CORE_PERIOD, and
its check session runs without one. The budget notes give, for each grade,
the delay outside the block and what is left inside it (in parentheses
below), in ns, after 0.3 ns of setup uncertainty.

=======  ============  =========  ===========  =========
Grade    File          Ingress    Descriptors  Results
=======  ============  =========  ===========  =========
100 MHz  func.sdc      3.5 (6.2)  4.0 (5.7)    5.0 (4.7)
125 MHz  func_125.sdc  2.8 (4.9)  3.2 (4.5)    4.0 (3.7)
=======  ============  =========  ===========  =========

Clock arrivals do not depend on the period, so the reference registers are
picked once, from sessions that read the block's SDC at 10 ns, and both
grades name the same ones. In release-16 they are:

========  ============================================
Clock     Reference register (clock pin)
========  ============================================
core_clk  ``u_ingress.s2_client[0]$_DFF_P_/CLK``
pclk      ``u_apb.wdata_q[6]$_DFFE_PP_/CLK``
========  ============================================

Sign-off picks the register nearest the mean at each corner alone, so the
port slacks of the two files differ by the distance between the hand-off's
register and each corner's pick, in late arrival on setup and early
arrival on hold. A timer session at each corner alone lists the pick and
every register's arrivals, and the hand-off takes the register whose
largest such distance is least. A session that loaded all three corners
at once had read the arrivals of one corner partly with another's, and
its register stood 15.6 ps from the slow corner's pick in release-04's
layout. With one session a corner the largest difference in release-04,
over both modes and all three corners, was 9.8 ps (setup at the slow
corner) and 8.0 ps on hold (``res_data[141]`` at the typical corner). In
release-03 it had been 10.7 ps, and with all three corners at nominal RC,
in release-02's hand-off, 8.9 ps. In release-16's layout no register lies
nearer than 21.4 ps to every corner's pick (the late arrival at the
typical corner), and its port slacks differ by up to 21.4 ps on setup and
16.2 ps on hold, so we allow 25 ps. A mistake in writing the SDC moves a
port by a budget share or a period, far beyond that.

Timing models
~~~~~~~~~~~~~

* The models describe functional mode. The chip times scan shift with
  sdc/shift.sdc on the netlist and parasitics.
* The models hold arcs and no period, so the same three serve both
  grades. They are written from the 100 MHz constraints. Written by hand
  from sdc/func_125.sdc on release-10's database, all three were equal
  byte for byte to those from sdc/func.sdc.
* Each model is written in a session of its own with only its corner's
  libraries and its corner's parasitics loaded, which the make rule
  confirms from the session's log.
  The models are written from a copy of sdc/func.sdc without any driving
  cell, because a driving cell on the clock port would be counted into
  every arc.
* Setup and hold arcs already hold the block's 5% derates. Delay arcs
  (clock to output and the clock tree paths) do not, so the chip's own
  derate of cell delays applies to them as to its own cells.
* Every arc counts from the block's clock pins, and the models carry the
  insertion delay as min_clock_tree_path and max_clock_tree_path.
* The reset pins have a setup arc to their own clock and no hold arc. The
  model writer turns the block's set_max_delay -ignore_clock_latency bounds
  on them into plain arcs that count the capturing register's clock
  latency. A chip that bounds these pins with -ignore_clock_latency, as the
  block does inside, would read them optimistic by that latency, so it
  must time them as plain paths to the block's clock pins.
* The writer also leaves out the block's exceptions between the two
  clocks. ``scan_in[0]``, whose first flop is clocked by ``pclk``, therefore
  has plain setup and hold arcs to ``pclk``.
* The SRAMs' fast view is characterized at -55 C, the nearest that the kit
  has to -40 C, and the fast model uses it.

We check each model against the netlist it stands for. A wrapper puts a
flop on every port that has a clock, on the port's clock, and leaves the
clock, ``scan_en`` and ``test_mode`` pins straight through. It is timed in
OpenSTA once with the model as a cell and once with the netlist and the
parasitics of the same corner, under the block's clocks, derates and mode
and the false paths that the model holds, once for each grade with that
grade's hand-off SDC (build/handoff/model_check and model_check_125). No model may read the hold
slack of a port more than 10 ps better than the netlist does. Otherwise
the worst setup and hold slack of every port path must agree within
25 ps, half the hold uncertainty, so a model may be that much pessimistic
on hold. The results on release-04's database, model minus netlist, are
given below.

===============  ============  ===========  ==========  ====================
Corner           Port slacks   Worst setup  Worst hold  Most optimistic hold
===============  ============  ===========  ==========  ====================
slow_1p08V_125C  1,056         -3.3 ps      -7.2 ps     +1.8 ps
typ_1p20V_25C    1,056         -1.9 ps      -3.4 ps     +1.5 ps
fast_1p32V_m40C  1,056         -1.6 ps      -1.7 ps     +0.9 ps
===============  ============  ===========  ==========  ====================

Release-02's check read the slow model's hold up to 18.3 ps better than
the netlist on ``ing_record`` and 15.4 ps on ``res_data``, and setup up to
21.1 ps worse. The model was not the cause. The wrapper's parasitics end
each port net on the pin of its flop, but the timer grounds a coupling
capacitance only onto a node that it finds on the net being read, and the
cell pins inside the block lie on the block's own net there. The coupling
at the block's end of every port net was therefore lost. On
``ing_record[169]`` that was 2.2 fF of its 7.0 fF of wire, so the
netlist's launch flop drove 6.1 fF where the model's pin holds 8.4 fF. In
the netlist the flop's output came 9.6 ps earlier, and its faster edge
asked 8.6 ps more hold of the path. The wrapper's parasitics now ground
every coupling capacitance of a port net onto the net's own node, as the
timer does on every other net, and model and netlist agree within 5.4 ps
on those ports at every corner.

Parasitics
~~~~~~~~~~

The parasitics are extracted once from the final DEF, in OpenROAD, with
the kit's OpenRCX rules, the set that the kit's own flow set-up names for
its nominal corners and that sign-off uses. Before extraction every cut
layer takes the resistance per cut that the kit's technology LEF gives it,
as in sign-off (flow/extract.tcl, the same step that the routed repairs
time).

=========  ====================
Layer      Resistance per cut
=========  ====================
Cont       22 ohm
Via1-Via4  20 ohm
TopVia1    4 ohm
TopVia2    2.2 ohm
=========  ====================

The layout database holds a tenth of these values on Via1 to TopVia2, from
the place-and-route platform's wire settings. Release-02's hand-off was
extracted in the router with the database's values, and at the typical
corner the vias alone moved the latest ``core_clk`` arrival from 1.336 to
1.545 ns.

The kit's rules hold one process model. Sign-off times the slow corner at
max RC and the fast corner at min RC by scaling the capacitance unit of
the extracted SPEF (``*C_UNIT``) by 1.12 and 0.88, with the resistance as
extracted, and the hand-off writes its three files the same way from the
one extraction.

=================================  =======  =========
File                               RC       C_UNIT
=================================  =======  =========
spef/pce_top_slow_1p08V_125C.spef  max      1.12 PF
spef/pce_top_typ_1p20V_25C.spef    nominal  1 PF
spef/pce_top_fast_1p32V_m40C.spef  min      0.88 PF
=================================  =======  =========

Each timing model is written from the file of its corner, and every check
of the hand-off reads the file of the corner that it times. The chip must
read each file as it stands, because its RC corner is already in it, and
a timer that ignores ``*C_UNIT`` would read every corner at nominal RC.

This extraction reproduces sign-off's own: on release-02's layout its
SPEF differed from the one that sign-off wrote only in the date line. The
router's extraction of the same database, with the kit's cut resistances,
held 2.1% more capacitance (468.2 against 458.5 pF at nominal RC). An
input that no cell reads (``apb_enable``, ``apb_addr[1:0]`` and
``ing_record[223:222]``) has no wire and no net in the file. The fill is
not in the DEF, so the files hold no fill. Its effect on timing is
estimated in section Fill and timing.

Every timing view and figure here uses the kit's installed Liberty views
of the cells (revision 0.1.4) and of the SRAMs.
The antenna diodes stay in netlist/pce_top.v because the parasitics end
on their pins.

Pin order
~~~~~~~~~

Rows are sorted by edge in the order west, north, east, south. Along the
west and east edges they run south to north, and along the north and south
edges west to east. Positions and coordinates are pin centres in um from
the block's origin.

The pin order and the abstract's pin shapes of release 1.0 are kept in the
project as the block's interface record, interface/pin_order.csv and
interface/pin_shapes.csv. Each begins with a line that names its
generator (``make handoff-record`` on the views that ``make handoff``
built at commit 91f0d18). The pin shape record gives every pin's use,
layer and rectangle in um from the block's origin, the TopMetal1 straps of
VDD and VSS included. ``make handoff`` fails where a build's pin order, or
any pin shape of its abstract, differs from the record.

Metal-only changes
------------------

The design is metal revision 1. Revision 1 was first made in metal only on
release 1.2's base, and is part of the RTL from release 2.0, whose base
carries spare cells of its own. The ID register gives the revision in bits
[15:8] (Anticline-PCE interface, section Registers), so software can tell
the revisions apart. A change is made either in metal on the latest base,
which advances the revision, or in a new base, which keeps the revision
of its RTL: release 3.1, a new base with the ``presetn`` fix, reads
revision 1, as release 3.0 does.

The base layers (every layer below Metal1, Cont included) of a released
base stay fixed for the chip. They hold 60 clusters of spare cells
(specification, section Floorplan), one 2-input NAND, 2-input NOR,
inverter, 2:1 mux, XOR, AND-OR, buffer at drive 4 and scan flop with reset
in each, with three tie cells that hold their inputs. Every register lies
within 150 um of a whole cluster. Their instances are named
``spare_<cluster>_<kind>``, and spares.csv lists each with its place and
whether a change uses it.

A change is made as follows:

* The RTL, the reference model and the bench are changed by a patch in
  eco/, which make applies to a copy under build/. The RTL itself stays
  frozen.
* The copy is synthesized as the reference for equivalence, and the
  patched bench runs on the copy and on the changed netlist.
* The ECO script (flow/eco.tcl) reads the base's final database and runs
  the change's own steps (eco/change.tcl). It finds the nets that the
  change needs by their function in the base netlist (flow/eco_points.py,
  with the points of eco/points.py) and the nearest free spare of each
  kind by query,
  lifts the spare's inputs from their tie cell, rewires them, and routes
  again only the nets whose pins changed. A try in which the router moves
  any other net is dropped and made again with other spares. No cell is
  added, removed, moved or resized. Fill and the GDS are then redone.
* A sign-off configuration of its own (signoff/pce-eco.toml) holds the
  change to the same limits, with the base layers, ports, pins, pin order
  and outline frozen against the base, and an own check compares the base
  and changed GDS layer by layer below Metal1.

Revision 1, made in metal on release 1.2's base, used two spares (a mux
for the restart consumption and an AND-OR gate for ID bit 8) and routed 9
nets again. While eco/ holds no change, the ECO configuration and its CI
step stand down. A metal change alters the views as follows:

* Changed: the GDS (metal layers and their fill only), both netlists, the
  parasitics, the timing models (arcs through the touched nets can move by
  a few ps) and the spare map.
* Unchanged: the abstract, the pin order and pin shapes, the constraints
  and the port budgets, and the supply feed points.
