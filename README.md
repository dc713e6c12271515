# Anticline-PCE

Anticline-PCE is the PTP client emulation engine of our timing test
instrument. It runs the IEEE 1588 end-to-end delay exchange of up to 1,024
emulated PTP clients across the chip's sixteen GbE ports: it takes one
ingress record per cycle, answers each Sync with a Delay_Req descriptor 6
cycles later, and delivers a result (offset, mean path delay, servo
frequency) 15 cycles after the record that completes an exchange. Each
client has its own virtual clock and PI servo. The block is built in IHP
SG13G2 with about 29,900 standard cells and nine SRAM macros, and is
handed to the chip top as a hard macro. One layout serves two speed
grades: `core_clk` at 100 MHz (signoff/pce.toml) and at 125 MHz
(signoff/pce-125.toml).

![Routed block](doc/layout.png)

The picture is the routed block of run release-18, release 3.1, drawn by
`make picture` from its final DEF (west edge on the left): the nine SRAMs
in three rows (grey), the logic cells (green) in the west column and the
two bands between the SRAM rows, the 59 spare clusters (red squares, drawn
larger than they are), and Metal4 (orange) and Metal5 (purple) drawn
see-through over them. The front end and sequence matcher sit in the
upper band, the arithmetic and servo in the lower band. The west-to-east
buses cross the block on Metal5 along the bands, and Metal4 runs
north-south in the channels between the SRAMs. Fill, fill cells, Metal2,
Metal3 and the supply grid are not drawn.

## Targets and results

The current build is release 3.1, run release-18: `make release
SIGNOFF_FLAGS=--record` in a clean clone of commit e000f5b with an empty
build folder and HOME (section Release 3.1). It built the block once at
8 ns, signed it off in both configurations, ran the density variant,
built the hand-off views of both grades beside the project's own checks
and the GDS comparison's own test, ran both grades' release bars and the
fill timing estimate at both periods, and ended with exit status 0. The
record is runs/release-18.rst, with excerpts in
runs/release-18-report.txt, the fill timing reports in
runs/release-18-fill-timing.txt (10 ns) and
runs/release-18-fill-timing-125.txt (8 ns), the power by group and by unit
of each grade in runs/release-18-power*.csv, and the recorded figures in
runs/signoff.csv. Release 3.0's figures (run release-13) stand beside
them. Timing is at the slow corner's max RC where it is named.

| Target | 125 MHz grade: required | 125 MHz: release-18 | 100 MHz grade: required | 100 MHz: release-18 | Release 3.0 (release-13), 125 / 100 MHz | From |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS pce-125 | SIGNOFF PASS pce-125 (29 passed) | SIGNOFF PASS pce | SIGNOFF PASS pce (29 passed) | SIGNOFF PASS both | make signoff |
| Release bars | SIGNOFF PASS | SIGNOFF PASS pce-125 (30 passed) | SIGNOFF PASS | SIGNOFF PASS pce (30 passed) | SIGNOFF PASS both | make release |
| Throughput | 125 M records/s | 125 M records/s | 100 M records/s | 100 M records/s | 125 / 100 M records/s | bench workload run |
| Delay_Req and result latency | constant, at most 6 and 15 cycles | 6 and 15 on every one | same | 6 and 15 | 6 and 15 | bench, all runs |
| Setup, func, slow corner (5% OCV, 300 ps) | 0 or more, and 0 or more with the fill estimate | +0.174 ns (+0.066 ns with grounded fill, estimate) | +0.512 ns or more | +2.174 ns (+2.066 ns with fill) | +0.122 ns (+0.121 with fill) / +2.122 ns | sign-off; make fill-timing |
| Hold, func and shift, fast corner | +0.026 ns or more | +0.089 ns | (same layout) | +0.089 ns | +0.093 ns | sign-off |
| Hold, func, slow corner | +0.289 ns or more | +0.311 ns | (same layout) | +0.311 ns | +0.306 ns | sign-off |
| Setup, shift, slow corner | +18.96 ns or more | +18.968 ns | (same layout) | +18.968 ns | +18.985 ns | sign-off |
| Power, sign-off workload | 56.0 mW or less | 45.05 mW | 45.0 mW or less | 40.78 mW | 45.54 / 41.16 mW | sign-off goal |
| Static IR drop, each rail | 0.16% or less | VDD 0.126% (1.51 mV), VSS 0.144% (1.73 mV) | 0.13% or less | VDD 0.105% (1.26 mV), VSS 0.123% (1.47 mV) | worst 0.142% / 0.118% | sign-off goal |
| core_clk skew / insertion over register clock pins | 0.25 ns / 2.262 ns or less | 0.209 ns / 2.234 ns | (same layout) | same | 0.204 / 2.140 ns | make clock-report |
| SRAM clock offsets | each within 0 to +0.10 ns of its design value (0.79, 0.65 ns) | 0.811 to 0.870 ns and 0.664 to 0.681 ns, all 14 within | (same layout) | same | 0.804 to 0.879, 0.660 to 0.679 ns | make clock-report |
| Band utilization of the scan netlist | 0.50 or less in each band | 0.4965 and 0.4971 | (same layout) | same | 0.4997 and 0.4964 | make band-check |
| Hold buffers | 1,500 or fewer | 705 | (same layout) | 705 | 870 | make cell-causes |
| SRAM tie cells | 250 or fewer | 210 | (same layout) | 210 | 210 | make cell-causes |
| Placed standard cells, spares aside | 40,000 or fewer | 40,765, not met (signoff/pending) | (same layout) | 40,765 | 41,949 | make cell-causes |
| Synthesized cells | about 30,000, no logic beyond the restaging | 29,909 (no restaging) | (same netlist) | 29,909 | 29,939 | sign-off |
| Port register skew, core_clk | 500 ps or less | 87 ps | (same layout) | 87 ps | 97 ps | sign-off |
| Clock pin slew, typical | 150 ps or less | 80 ps | (same layout) | 80 ps | 86 ps | sign-off |
| Spare cells | at most 2%; every register within 150 um of a whole cluster | 649 in 59 clusters, 1.57%; worst 136.1 um | (same layout) | same | 649, 1.52%; 137.5 um | make spare-check |
| Manufacturability rules, DEF and GDS | 0 violations | 0 (longest trunk wire off Metal4 and Metal5 0.73 um) | (same layout) | same | 0 | make mfg-check |
| DRC and LVS (plain block decks) | clean | clean | (same layout) | clean | clean | sign-off |
| Metal density (variant pce-density) | in range but TopMetal2 | TM2.c alone | (same GDS) | same | same | make signoff-density |
| Scan | 8 chains within 10% | 8 chains of 663 flops | (same layout) | same | same | make scan-shift |
| Timing models against the netlist, hold | no model arc over 10 ps better | 2.3 ps at most (slow; typical 1.6, fast 1.2) | (same models) | the same | 1.5 ps | make handoff |
| Pin order and pin shapes | those of release 1.0 | equal to interface/ (538 pins, 669 shapes) | (same layout) | same | equal | make handoff |
| Outline | 2,630.88 x 1,753.92 um | same | same | same | same | sign-off goal |
| RTL coverage | 90% of lines and branches | 99.44% and 99.46% | same bench | same | 99.44% and 99.45% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | same | same | same | sign-off |

## Status

In release-18 (commit e000f5b), release 3.1, both sign-offs ended in
SIGNOFF PASS on one build:

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pce-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(record wrote each configuration's figures to runs/signoff.csv), with each
grade's power and static drop among its goals. Every run of the locked
bench passes on the RTL and on the synthesized and routed netlists at both
grades. The kit's density rules ran on the merged GDS in the variant
pce-density, which lists rule/TM2.c alone, the kit's global TopMetal2
minimum of 25%: TopMetal2 is the chip's layer, and the block draws none.
The project's own checks passed: the spare check, the manufacturability
rules on the routed DEF and the merged GDS, four-state reset simulation,
scan trace and shift, the clock report (register skew and insertion, and
the 14 SRAM clock offsets against their windows) and the GDS comparison's
own test. The release bars (`signoff run --release`) on the same build
ended in

    SIGNOFF PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce-125: 30 passed; not applicable: frozen, rebuilt, levels, faults

(record 18 of 18 each against runs/signoff.csv), and the fill timing
estimate passed at both periods: +0.066 ns at 8 ns and +2.066 ns at
10 ns with grounded fill.

One target is not met, and signoff/pending holds it beside the density
item: the placed standard cells, 40,765 with the spares aside, against
40,000 (41,949 in release 3.0). Key cells.

The outline, macro places and orientations, pin order and pin shapes and
the supply straps are release 3.0's; the flow is release 3.0's but for
the tree stage (section Release 3.1). eco/ holds no change, so the
ECO configuration (signoff/pce-eco.toml, at 10 ns) and its CI step stand
down. The block has one level, so flat timing across a hierarchy does not
arise.

Notes that a reader should know:

- The IR drop figure rests on assumed feed points. Sign-off feeds the
  TopMetal1 straps where the chip's TopMetal2 straps are taken to cross
  them (one per supply every 200 um, generated by flow/feed_points.py). The
  chip has not fixed its straps, so the figure must be checked again when
  it has (doc/integration.rst).
- The SRAM timing comes from the kit's Liberty views. The fast views are
  characterized at -55 C, the nearest that the kit has to -40 C.
- The manufacturability check lets the router's taper of the double-width
  clock trunk stand where it lies over the pin that the wire enters,
  because the router narrows a wire over the whole length of its target
  pin. Everywhere else the trunk is at double width on Metal4 and Metal5,
  and no trunk wire runs more than 1.0 um off them.
- The routed repairs, the hand-off parasitics and the clock report time
  the extraction that sign-off makes (OpenROAD's extractor with the kit's
  rules and cut resistances), because the router's own extraction read the
  clock tree faster (tools/README.rst).
- The block's metal fill is in the GDS only, and sign-off extracts the
  database without it. `make fill-timing` is our own estimate of its
  effect at sign-off's corner RC, with the fill taken as grounded, at the
  period of `CORE_PERIOD` (make release runs it at both grades;
  runs/release-18.rst). The routed repair allows for the fill with a
  second setup repair on raised data-net capacitance (doc/integration.rst,
  section Fill and timing). The Metal5 strips sit exactly at the kit's
  wide-metal spacing to a 0.20 um chip wire on each reserved track
  (doc/integration.rst, section Fill and density).
- The hand-off SDC names one reference register for all three corners.
  With each corner at its own RC, its port slacks differ from the block's
  by up to 9.2 ps in release-18 (21.4 ps on release-16's layout), and the
  hand-off check allows 25 ps
  (doc/integration.rst, section Constraints).
- The `cells` entry of the specification's limits (60,000) is a ceiling
  at twice the 30,000-cell estimate, because synthesis settings alone can
  move a count by about half. The design is sized against the estimate.
- The power-saving bench (tb/pce_power_tb.sv) checks every memory and
  clock-gate enable, and the gain profile select of the servo's products,
  against the specification's enable tables in every cycle, with the
  enables that depend on what a record does at S3 (its type, acceptance,
  completion, conversion, restart and stored words) taken from the
  reference model. Its 4,000-record workload prints the gate-on cycles of
  each gate group by record kind. `make power-bench` repeats its two
  sign-off runs, and `make power-bench-test` forces one qualified enable
  high and another low and passes only when each run fails on that gate
  alone. It counts for coverage and mutants only; the sign-off command
  runs neither it at a release nor on the netlists. By the main bench
  alone 27 of 30 and 18 of 20 mutants are caught in release-10, with
  mutant 26 set aside by rule. Of 48 mutants of the new enable logic tried
  by hand, two survived release 2.0 with no test, and each is now
  answered (section Verification).
- The outline and macro places are derived from release 1.2's band areas
  (FROZEN_BAND_AREAS in flow/config/floorplan.mk), which give the
  floorplan fixed at RTL freeze; the two bands share the frozen height as
  the netlist's own areas ask (BAND_SPLIT), and `make band-check` fails
  where a band is over 0.50.
- The routed repair at high effort rebuilds some arithmetic cones. In
  release-13 sign-off's equivalence check took 175 of its 18,894 compare
  points on 20,000 random cycles rather than by proof; in release-17 and
  release-18 it proved every one.
- The routed balance puts load cells, buffers with their outputs open, on
  some SRAM clock gates to land their offsets (four in release-18). The
  clock report's written test trees hold none.
- A metal change would be signed off at 10 ns alone: an ECO configuration
  at 8 ns is not built while eco/ holds no change.

## Release 1.0

Release 1.0 is run release-02 at commit 91f0d18 (`make release
SIGNOFF_FLAGS=--record` from a clean clone, an empty build folder and an
empty HOME). Its sign-off and its release bars both ended in SIGNOFF PASS
(section Status), and its density variant in SIGNOFF PARTIAL with the
chip's TopMetal2 as its one listed item. An earlier attempt, run
release-1.0 at commit 342482d, ran the density rules inside the sign-off
and so ended in SIGNOFF OPEN and its release bars in SIGNOFF FAIL on that
item (runs/release-1.0.rst). `make handoff` built these views from the
final database of release-02, and they went to the chip top:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 104,812,942 bytes |
| Abstract | lef/pce_top.lef | 276,928 bytes |
| Timing model, slow | lib/pce_top_slow_1p08V_125C.lib | 1,716,457 bytes |
| Timing model, typical | lib/pce_top_typ_1p20V_25C.lib | 1,715,579 bytes |
| Timing model, fast | lib/pce_top_fast_1p32V_m40C.lib | 1,723,535 bytes |
| Netlist | netlist/pce_top.v | 4,817,382 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 12,065,714 bytes |
| Parasitics, one file at nominal RC for every corner | spef/pce_top.spef | 60,237,031 bytes |
| Constraints | sdc/func.sdc, sdc/shift.sdc, sdc/budgets.txt | 5,433, 2,876 and 1,477 bytes |
| Pin order | pin_order.csv | 32,138 bytes |

What stays open or assumed:

- The kit's global TopMetal2 density (TM2.c) is the chip's to meet; the
  block draws no TopMetal2.
- The IR drop rests on the assumed TopMetal2 strap positions of
  doc/integration.rst. It must be checked again when the chip fixes them.
- The SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is our grounded-fill estimate, not a
  sign-off figure, and one net comes near its capacitance limit in it. The
  Metal5 strips keep no margin over the kit's spacing to a 0.20 um chip
  wire.
- The hand-off SPEF and timing models are at nominal RC.
- The timing models read up to 18.3 ps of hold better than the netlist on
  the long input nets (doc/integration.rst, section Timing models).

## Release 1.1

Release 1.1 is run release-04 at commit 36fcb55 (`make release
SIGNOFF_FLAGS=--record` from a clean clone, an empty build folder and an
empty HOME; runs/release-04.rst). A first release 1.1 run, release-03 at
commit 330d3f4 (runs/release-03.rst), left the static drop on VSS at
0.18%; release-04 adds the supply spread below to it. Its sign-off and its release bars both
ended in SIGNOFF PASS, its density variant in SIGNOFF PARTIAL with the
chip's TopMetal2 as its one listed item, and the own checks passed. It
recovers the same block: the RTL, outline, macro places and orientations,
pin order and pin shapes, supply grid and feed points, constraints and
locked limits are those of release 1.0. What changed:

- Clock tree. Gates whose registers span more than 400 um are copied,
  so the double-width trunk on Metal4 and Metal5 reaches 265 gate inputs,
  and after routing the tree is balanced on sign-off's parasitics at max
  RC, each gate's buffers counted by the delay that its own buffers
  added. core_clk skew over all 5,189 clock pins at the slow corner went
  from 0.501 to 0.211 ns, and the latest insertion from 2.262 to 2.028 ns.
- Hold. Scan chains are reordered leaf by leaf once the tree stands (4,027
  of 5,175 shift paths within one clock buffer), and hold is repaired on
  sign-off's parasitics. Hold buffers fell from 3,455 to 1,260.
- Ties. Each SRAM's tied pins share tie cells in runs of up to 16 along
  its pin edge: 210 tie cells for 2,089 pins, against one each.
- Cells. 37,808 placed standard cells (fill aside), against 41,768. The
  placer no longer buffers on its own.
- Supply. Each rail reaches its straps through stacks of single cuts, and
  the west column's rails have three stacks each. Once routed, flops and
  logic move off rails whose estimated drop is over 1.0 mV, and the one
  trunk buffer over 1.5 mV moves to the middle of its rails (591 cells in
  all). The static drop on VSS went from release-03's 2.11 mV (0.18%) to
  1.57 mV (0.13%), and on VDD it stayed at 1.44 mV (0.12%).
- Hand-off. The slow and fast timing models and parasitics are at max and
  min RC, typical at nominal, extracted as sign-off extracts. The models
  read no hold more than 1.8 ps better than the netlist (18.3 ps in
  release 1.0). The hand-off SDC's reference register is chosen from one
  timer session a corner. make handoff fails where the pin order or the abstract's
  pin shapes differ from interface/, release 1.0's record.
- Fill. make fill-timing works at sign-off's corner RC and fails on any pin
  over its limit or a negative slack. With the fill in, no pin is over,
  and on sign-off's worst paths setup is estimated at +0.374 ns and fast
  hold at +0.091 ns (runs/release-04-fill-timing.txt).

| Figure | Release 1.0 (release-02) | release-03 | Release 1.1 (release-04) |
|---|---|---|---|
| Setup, func, slow corner | +0.512 ns | +0.773 ns | +0.601 ns |
| Hold, fast corner | +0.026 ns | +0.086 ns | +0.085 ns |
| Hold, func, slow corner | +0.289 ns | +0.307 ns | +0.300 ns |
| Setup, shift, slow corner | +18.964 ns | +19.004 ns | +19.004 ns |
| core_clk skew over all clock pins, slow, max RC | 0.501 ns | 0.209 ns | 0.211 ns |
| Insertion, slow, max RC | 1.761 to 2.262 ns | 1.797 to 2.006 ns | 1.817 to 2.028 ns |
| Hold buffers | 3,455 | 1,207 | 1,260 |
| SRAM tie cells | 2,089 | 210 | 210 |
| Placed standard cells | 41,768 | 37,469 | 37,808 |
| Cell area | 667,618 um2 | 638,469 um2 | 641,842 um2 |
| Power | 49.9 mW | 51.0 mW | 51.3 mW |
| Static drop, VDD and VSS | 1.56, 1.55 mV (0.13%, 0.13%) | 1.44, 2.11 mV (0.12%, 0.18%) | 1.44, 1.57 mV (0.12%, 0.13%) |

The hand-off views of release 1.1, built by `make handoff` from the final
database of release-04:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 104,556,450 bytes |
| Abstract | lef/pce_top.lef | 281,781 bytes |
| Timing model, slow, max RC | lib/pce_top_slow_1p08V_125C.lib | 1,741,009 bytes |
| Timing model, typical, nominal RC | lib/pce_top_typ_1p20V_25C.lib | 1,739,726 bytes |
| Timing model, fast, min RC | lib/pce_top_fast_1p32V_m40C.lib | 1,753,010 bytes |
| Netlist | netlist/pce_top.v | 4,687,070 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 11,828,590 bytes |
| Parasitics, slow, max RC | spef/pce_top_slow_1p08V_125C.spef | 45,730,585 bytes |
| Parasitics, typical, nominal RC | spef/pce_top_typ_1p20V_25C.spef | 45,730,582 bytes |
| Parasitics, fast, min RC | spef/pce_top_fast_1p32V_m40C.spef | 45,730,585 bytes |
| Constraints | sdc/func.sdc, sdc/shift.sdc, sdc/budgets.txt | 5,502, 2,912 and 1,477 bytes |
| Pin order | pin_order.csv | 32,138 bytes, equal to release 1.0's |

What stays open or assumed:

- Power, 51.3 mW against release 1.0's 49.9 mW. The balanced tree costs
  it: the 194 gate copies take 0.55 mW, and clock tree and gates together
  7.71 mW against 6.78; the supply spread adds 0.25 mW. Three attempts
  missed it (signoff/pending).
- The static drop on VSS, 1.57 mV, is 0.13% as sign-off gives it (0.131%
  to three places) and 0.02 mV over release 1.0's 1.55 mV, at a port
  buffer on the west edge and a row of SRAM input drivers that the spread
  could not place elsewhere under its budget.
- The kit's global TopMetal2 density (TM2.c) is the chip's to meet.
- The IR drop rests on the assumed TopMetal2 strap positions of
  doc/integration.rst.
- The SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is our grounded-fill estimate, not a
  sign-off figure.
- The hand-off SDC differs from the block's by up to 10.7 ps of port
  slack at the typical corner.

## Release 1.2

Release 1.2 is metal revision 1, run release-07 at commit 5e176d4 (`make
release SIGNOFF_FLAGS=--record` from a clean clone, an empty build folder
and an empty HOME; runs/release-07.rst): the base carries spare cells in
its base layers, and a first change in behaviour is made with them in
metal only. Both sign-offs and both release bars ended in SIGNOFF PASS,
both density variants list TM2.c alone, and the own checks passed on both
databases (section Status). Two earlier runs stopped short: release-05 at
commit 5784ca2 at the change's sign-off, where the router had moved a net
outside the change (10 rerouted nets against 9), and release-06 at commit
0c5793a at the own manufacturability check, where a gate for trunk access
went back and forth and left 1.345 um of Metal3 on a trunk net
(runs/release-05.rst, runs/release-06.rst). The RTL, the outline, the macro
places and orientations, the pin order and pin shapes, the supply grid and
its feed points, the constraints, the locked limits and the locked bench
are those of release 1.1. What changed:

- Spare cells. 60 clusters, planned from the free areas of the floorplan
  so that every point where a cell can stand lies within 130 um of a
  cluster centre (specification, section Floorplan). Each holds a 2-input
  NAND and NOR, an inverter, a 2:1 mux, an XOR, an AND-OR gate, a buffer
  at drive 4 and a scan flop with reset, with three tie cells holding every
  input: 660 cells, 1.71% of the 38,549 placed cells. They are placed after
  the first global placement, fixed before the tree, outside the scan
  chains, and counted apart in make cell-causes. The flops take their clock
  from the nearest gated core_clk. The floorplan check holds them to the
  plan, and the worst register stands 135.7 um from a whole cluster.
- The change. A stamp that consumes a restart request no longer counts as
  a sequence drop, and the ID register reads revision 1 in bits [15:8].
  eco/ holds the patches to the RTL, the reference model and the bench;
  make applies them to a copy, synthesizes it as the equivalence reference,
  and runs the ECO script on the base's final database. The script finds
  the nets by function and the spares by query, and drops a try in which
  the router moves a net outside the change. It used `spare_c24_mux2` and
  `spare_c06_a21o`, and routed 9 nets again: no cell added, removed, moved
  or resized. signoff/pce-eco.toml signs the change off with the base
  layers, ports, pins, pin order and outline frozen, and the GDS comparison
  found no difference outside the metal stack.
- Flow. Antenna diodes go in after the limit repair on the global routes,
  the supply spread keeps 0.5 ns of setup room, and a gate moved for trunk
  access keeps the places it has tried.

| Figure | Release 1.1 (release-04) | Release 1.2 base (release-07) | Release 1.2 change (release-07) |
|---|---|---|---|
| Setup, func, slow corner | +0.601 ns | +0.536 ns | +0.536 ns |
| Hold, fast corner | +0.085 ns | +0.095 ns | +0.095 ns |
| Hold, func, slow corner | +0.300 ns | +0.303 ns | +0.303 ns |
| Setup, shift, slow corner | +19.004 ns | +19.017 ns | +19.017 ns |
| Worst paths through the touched nets, setup and hold | | | +2.055 ns, +0.395 ns |
| core_clk skew, slow, max RC | 0.211 ns | 0.222 ns | 0.222 ns |
| Insertion, slow, max RC | 1.817 to 2.028 ns | 1.872 to 2.094 ns | 1.872 to 2.094 ns |
| Hold buffers | 1,260 | 1,105 | 1,105 |
| SRAM tie cells | 210 | 210 | 210 |
| Placed standard cells, spares aside | 37,808 | 37,889 | 37,889 |
| Spare cells | none | 660 (1.71%) | 660, 2 in use |
| Worst register to a whole spare cluster | | 135.7 um | 135.7 um |
| Cells added, removed, resized, moved; nets rerouted | | | 0, 0, 0, 0; 9 |
| Power | 51.3 mW | 52.0 mW (target 51.3, not met) | 52.0 mW |
| Static drop, VDD and VSS | 1.44, 1.57 mV (0.12%, 0.13%) | 1.49, 1.77 mV (0.12%, 0.15%; VSS not met) | same |

Power and the VSS drop miss the base targets of release 1.2 and stand in
signoff/pending under the keys power and ir-drop. The clock tree and
gates draw 0.67 mW more than in release 1.1: with the spares in, the tree
builder drives most sink clusters with buffers where it had used
inverters, and the routed balance took 230 buffers against 51 as its aim
moved later. Holding the balance to its first aim and giving the tree
inverter leaves (the settings CLOCK_BALANCE_AIM and CTS_LEAF_CELLS) read
51.37 mW on a trial, 0.07 mW over the target; runs/release-07.rst
(section Power attempts) has the three attempts. The VSS drop is at the
fixed trunk root buffer on the west end of its rail, with the three
attempts of runs/release-06.rst.

The hand-off views of release 1.2, built by `make handoff` from the
change's final database of release-07 (spares.csv maps every spare, its
cluster, place and whether the change uses it):

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 105,731,718 bytes |
| Abstract | lef/pce_top.lef | 290,641 bytes |
| Timing model, slow, max RC | lib/pce_top_slow_1p08V_125C.lib | 1,742,916 bytes |
| Timing model, typical, nominal RC | lib/pce_top_typ_1p20V_25C.lib | 1,747,968 bytes |
| Timing model, fast, min RC | lib/pce_top_fast_1p32V_m40C.lib | 1,749,725 bytes |
| Netlist | netlist/pce_top.v | 4,745,983 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 11,847,974 bytes |
| Parasitics, slow, max RC | spef/pce_top_slow_1p08V_125C.spef | 46,521,080 bytes |
| Parasitics, typical, nominal RC | spef/pce_top_typ_1p20V_25C.spef | 46,521,077 bytes |
| Parasitics, fast, min RC | spef/pce_top_fast_1p32V_m40C.spef | 46,521,080 bytes |
| Constraints | sdc/func.sdc, sdc/shift.sdc, sdc/budgets.txt | 5,496, 2,912 and 1,477 bytes |
| Pin order | pin_order.csv | 32,138 bytes, equal to release 1.0's |
| Spare map | spares.csv | 40,771 bytes |

Each timing model is written in a timer session with only its own corner
loaded. The models read no hold more than 2.5 ps better than the netlist
(slow; 1.5 ps typical, 1.3 ps fast, against the 10 ps bar), and the
hand-off SDC agrees with the block's within 2.8 ps of port slack (15 ps
allowed). Against release 1.1, the layout, abstract, netlists and
parasitics change, since the spares and the change are in them, and the
pin order and pin shapes do not. The integration notes (doc/integration.rst,
section Metal-only changes) say how a later metal change is made and which
views it changes.

What stays open or assumed:

- Power, 52.0 mW against 51.3 mW, and the static drop on VSS, 0.15%
  against 0.13% (signoff/pending).
- The kit's global TopMetal2 density (TM2.c) is the chip's to meet.
- The IR drop rests on the assumed TopMetal2 strap positions of
  doc/integration.rst.
- The SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is our grounded-fill estimate, not a
  sign-off figure, and was run on the base's database.
- The ECO script finds the nets that a change needs by function over at
  most 15 registers; a change with wider inputs needs another query.

## Release 2.0

Release 2.0 is a new base with metal revision 1 in the RTL, the power
recovered in the RTL, and spare cells of its own. Its run is release-10 at
commit de999c7 (`make release SIGNOFF_FLAGS=--record` from a clean clone,
an empty build folder and an empty HOME; runs/release-10.rst): its
sign-off and its release bars ended in SIGNOFF PASS, its density variant
lists TM2.c alone, its own checks passed and the fill timing estimate
passed (section Status). The outline, the macro places and orientations,
the pin order and pin shapes, the supply straps and their feed points,
the constraints, the locked limits and the spare plan are those of
release 1.2. What changed:

- Revision 1 in the RTL. The metal change of release 1.2 (a stamp that
  consumes a restart request counts under no drop counter; the ID reads
  revision 1 in bits [15:8]) is part of rtl/, model/ and tb/, whose bench
  equals the locked bench again. eco/ holds no change, so the ECO
  configuration and its CI step stand down; what the next metal change
  needs stays (eco/README.rst).
- Power in the RTL. Each record turns on only the gates and memory words
  that it needs (specification, section Memory enables and clock gates):
  the timestamp macros read only the words that a conversion uses, the
  sequence word and the phase and integrator words are written only where
  they change, the rate product's registers load only for a record that
  converts, with the rate held apart from the image so that the
  multipliers see no other change, and the delay, servo and result
  arithmetic loads only for a completion, with the profile zeroed ahead of
  the gain products. The power-saving bench holds every gate and memory
  enable to these rules in every cycle and counts gate-on cycles by record
  type.
- Floorplan. The outline, macro places and bands are derived from the
  band areas that fixed them, so that the larger netlist keeps release
  1.2's floorplan and interface (band utilization 0.484 and 0.499).
- Clock tree. A spread gate is copied down to single pins, and each leaf
  cluster takes 16 sinks: the routed balance took 30 buffers against
  release 1.2's 230, and the clock tree and gates draw 7.55 mW against
  8.38.
- Supply. Every ground rail that starts on the west edge has a second
  stack at its first strap, where the trunk root and the ingress port
  buffers stand: VSS 0.148% -> 0.109%. The straps and supply pins are
  unchanged.
- Fill allowance. Once the routed repairs are done, setup at the slow
  corner is repaired once more with every data net's wire capacitance
  raised by 15% for the metal fill, which sign-off does not extract
  (doc/integration.rst, section Fill and timing). It resized 13 cells and
  took the fill estimate from -0.291 ns (release-08) to +0.213 ns.
- Antenna diodes. The diode pass on the global routes takes only nets
  within 5% of the rule, not 30%, and the rounds on the detailed routes add
  what the routed wires need: 649 diodes against 928, which brought the
  placed cells under 38,000.
- Flow. A trunk cell moved for pin access is held while the legalizer
  makes room, and a clock gate copy joins a tie's net that the stitch
  marked dont_touch.

The power changes and their gains, read from the unit rows of a trial
with the new RTL and release 1.2's flow (runs/release-10.rst, section
Changes and their gains):

| Change | Gain |
|---|---|
| Timestamp macros read only the words that a conversion uses; the S5 capture loads only for a converting record | 4.17 mW |
| Sequence word written only by a Sync or a restart | 1.68 mW |
| Phase and integrator words written only where they change | 1.69 mW |
| Rate product loads only for a converting record, with the rate held apart | 1.43 mW |
| Delay, servo and result arithmetic loads only for a completion, with the profile zeroed before the gain products | 2.28 mW |

| Figure | Release 1.2 (release-07) | Release 2.0 (release-10) |
|---|---|---|
| Power, sign-off workload | 52.04 mW | 40.51 mW (target 45.0) |
| SRAMs, flops, clock tree and gates, logic | 17.78, 17.60, 8.38, 5.57 mW | 10.67, 15.33, 7.55, 4.46 mW |
| Static drop, VDD and VSS | 1.49, 1.77 mV (0.124%, 0.148%) | 1.36, 1.30 mV (0.114%, 0.109%) |
| Setup, func, slow corner | +0.536 ns | +0.547 ns |
| Hold, fast corner | +0.095 ns | +0.085 ns |
| Hold, func, slow corner | +0.303 ns | +0.301 ns |
| Setup, shift, slow corner | +19.017 ns | +18.997 ns |
| core_clk skew, slow, max RC | 0.222 ns | 0.208 ns |
| Insertion, slow, max RC | 1.872 to 2.094 ns | 1.819 to 2.027 ns |
| Hold buffers | 1,105 | 1,373 |
| SRAM tie cells | 210 | 210 |
| Placed standard cells, spares aside | 37,889 | 37,891 |
| Spare cells | 660 in 60 clusters (1.71%) | 660 in 60 clusters (1.71%), none in use |
| Synthesized cells | 29,450 | 29,683 |
| Fill estimate, worst setup with grounded fill | +0.414 ns | +0.213 ns |

The hand-off views that `make handoff` built from the final database of
release-10:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 106,022,500 bytes |
| Abstract | lef/pce_top.lef | 274,893 bytes |
| Timing model, slow, max RC | lib/pce_top_slow_1p08V_125C.lib | 1,720,396 bytes |
| Timing model, typical, nominal RC | lib/pce_top_typ_1p20V_25C.lib | 1,725,169 bytes |
| Timing model, fast, min RC | lib/pce_top_fast_1p32V_m40C.lib | 1,733,294 bytes |
| Netlist | netlist/pce_top.v | 4,746,599 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 11,851,090 bytes |
| Parasitics, slow, max RC | spef/pce_top_slow_1p08V_125C.spef | 47,778,892 bytes |
| Parasitics, typical, nominal RC | spef/pce_top_typ_1p20V_25C.spef | 47,778,889 bytes |
| Parasitics, fast, min RC | spef/pce_top_fast_1p32V_m40C.spef | 47,778,892 bytes |
| Constraints | sdc/func.sdc, sdc/shift.sdc, sdc/budgets.txt | 5,471, 2,916 and 1,477 bytes |
| Pin order | pin_order.csv | 32,138 bytes, equal to release 1.0's |
| Spare map | spares.csv | 40,751 bytes, no spare in use |

Each timing model is written in a timer session with only its own corner
loaded. The models read no hold more than 2.2 ps better than the netlist
(slow; 1.7 ps typical, 0.7 ps fast, against the 10 ps bar). Against
release 1.2 the layout, abstract, netlists, parasitics, timing models and
spare map change, since the RTL and the base layers are new, and the pin
order and pin shapes do not. Release 2.0 is a new base for the chip: its
base layers are the ones that a later metal change keeps.

What stays open or assumed:

- The kit's global TopMetal2 density (TM2.c) is the chip's to meet.
- The IR drop rests on the assumed TopMetal2 strap positions of
  doc/integration.rst.
- The SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is our grounded-fill estimate, not a
  sign-off figure, and the fill allowance's factor of 15% was fitted on
  release-08's layout alone.
- The gate-on counts of release 1.2's rules in runs/release-10.rst apply
  those rules to release 2.0's workload records; they were not run on
  release 1.2's RTL.

## Release 3.0

Release 3.0 adds a 125 MHz speed grade: `core_clk` at 8 ns, five times the
recovered 25 MHz reference, so that one record a cycle is 125 M records/s.
One layout and one GDS serve both grades: the block is closed at 8 ns and
signed off at 8 ns (signoff/pce-125.toml, its locked limits and
design-125.json) and at 10 ns (signoff/pce.toml). Its run is release-13
at commit 8e2b42a (`make release SIGNOFF_FLAGS=--record` from a clean
clone, an empty build folder and an empty HOME; runs/release-13.rst). The
RTL, the bench, the function and the latencies in cycles are release
2.0's; the trial that led to this layout is runs/grade-125-trial.rst.
What changed:

- Constraints. One functional SDC takes `core_clk`'s period from
  `CORE_PERIOD` (8 or 10 ns, else it stops), with the chip's port budgets
  at their share of the cycle (35% in, 40% and 50% out) and the crossings
  bounded to one period. Each configuration sets the period in its modes,
  and the layout flow works at 8 ns; its stages hash the period.
- SRAM clock offsets. A read from an SRAM does not fit 8 ns with balanced
  clocks (the kit's slow-corner clock-to-output is 7.39 and 7.52 ns), so
  every SRAM clock pin is built early by a design offset derived from the
  kit's Liberty (0.79 ns on the two-port and 0.65 ns on the one-port
  macros; specification, section Floorplan). The tree builder takes the
  offsets as latencies and builds them as skew, and the routed balance
  brings each pin into its window by buffers, buffer sizes and load cells.
  The clock report measures each offset and the skew over register clock
  pins alone. Hold into the SRAMs needs 40 buffers against 330.
- Floorplan. The 8 ns netlist filled band B to 0.503 of the frozen split,
  so the bands share the frozen height as the netlist's areas ask: the
  middle row moves one row north and the bands read 0.4997 and 0.4964,
  held by a band check in CI. The pins keep the places of interface/.
- Supply. The power rails' west ends get a second stack at their first
  strap, under the trunk root, whose current at 125 MHz took the rail
  beside it to 0.213%.
- Repair. The routed repair aims at 0.15 ns (the 125 MHz bar is 0), at a
  lower price of area and at high effort (tools/README.rst), which also
  reaches the arithmetic of S6 to S12 once the SRAM reads meet. It is the
  cause of the placed-cell count (runs/release-13.rst).
- Hand-off and release for two grades. `make signoff` and `make release`
  sign off, judge the release bars of and estimate the fill at both
  grades; `make handoff` writes each grade's SDC and port budgets
  (sdc/func.sdc and sdc/budgets.txt at 10 ns, sdc/func_125.sdc and
  sdc/budgets_125.txt at 8 ns) and checks the models at each
  (doc/integration.rst, section Hand-off views).
- Power-saving bench. The gain products' profile select has a rule of its
  own, which catches release 2.0's surviving profile mutant, and a kept
  proof shows the other survivor equal to the design (section
  Verification).

| Figure | Release 2.0 (release-10) | Release 3.0, 100 MHz | Release 3.0, 125 MHz |
|---|---|---|---|
| Setup, func, slow | +0.547 ns | +2.122 ns | +0.122 ns |
| Hold, fast / slow | +0.085 / +0.301 ns | +0.093 / +0.306 ns | same |
| Power | 40.51 mW | 41.16 mW | 45.54 mW |
| Static drop, worst rail | 0.114% | 0.118% | 0.142% |
| Skew / insertion | 0.208 / 2.027 ns (all clock pins) | 0.204 / 2.140 ns (register pins) | same |
| Placed cells, spares aside | 37,891 | 41,949 | same |
| Hold buffers | 1,373 | 870 | same |
| Synthesized cells | 29,683 (at 10 ns) | 29,939 (at 8 ns) | same |

The hand-off views that `make handoff` built from the final database of
release-13, with their sizes:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 109,863,576 bytes |
| Abstract | lef/pce_top.lef | 278,783 bytes |
| Timing model, slow, max RC | lib/pce_top_slow_1p08V_125C.lib | 1,738,905 bytes |
| Timing model, typical, nominal | lib/pce_top_typ_1p20V_25C.lib | 1,737,881 bytes |
| Timing model, fast, min RC | lib/pce_top_fast_1p32V_m40C.lib | 1,741,056 bytes |
| Netlist | netlist/pce_top.v | 5,130,252 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 12,255,450 bytes |
| Parasitics, slow, max RC | spef/pce_top_slow_1p08V_125C.spef | 52,202,333 bytes |
| Parasitics, typical, nominal RC | spef/pce_top_typ_1p20V_25C.spef | 52,202,330 bytes |
| Parasitics, fast, min RC | spef/pce_top_fast_1p32V_m40C.spef | 52,202,333 bytes |
| Constraints, 100 MHz | sdc/func.sdc | 5,844 bytes |
| Constraints, 125 MHz | sdc/func_125.sdc | 5,838 bytes |
| Constraints, shift | sdc/shift.sdc | 2,872 bytes |
| Port budgets, 100 MHz | sdc/budgets.txt | 1,477 bytes |
| Port budgets, 125 MHz | sdc/budgets_125.txt | 912 bytes |
| Pin order | pin_order.csv | 32,138 bytes |
| Spare map | spares.csv | 40,103 bytes |

## Release 3.1

Release 3.1 is run release-18 at commit e000f5b (`make release
SIGNOFF_FLAGS=--record` from a clean clone, an empty build folder and an
empty HOME; runs/release-18.rst). It is release 3.0 with one RTL fix and
a change to the tree stage of the flow, on a new layout; its ID reads
0x5043_0128, revision 1, as release 3.0's does (doc/integration.rst,
section Metal-only changes). What changed:

- `presetn` during a waiting table access. A TABLE_DATA access that waits
  in EXEC for restart clears used to stay there after `presetn` had cut
  it, so the slave's first transfer after the reset took the old access's
  acknowledge and response, and the core went back to IDLE without its
  command. EXEC now drops a waiting table access whose synchronized request
  has fallen, with no effect and no acknowledge (interface notes, section
  Requests that meet). The locked bench's resets test holds the case.
- SRAM capture registers. Before the gates are placed and the tree is
  built, a register that captures an SRAM read and stands more than
  100 um from its pin moves to the pin (four in this layout, the worst
  356 um off). The SRAM read into it had been the worst path at 8 ns.
- Long register outputs. Behind the tree, a register with loads more than
  200 um off and under 1 ns of setup slack drives them through a buffer
  beside it (249 placed, 91 kept by the repairs). The rate product's
  operand register, on which the fill estimate had failed, drove 455 um
  from beside the snapshot logic. With both changes the fill allowance of
  the routed repair needs no buffer, and the placed cells fall from
  release 3.0's 41,949 to 40,765.
- Bench. `make bench-phase` answers a hand mutant that drops and retakes
  every waiting table access, which the locked run list misses at 10 ns
  (section Verification).
- Hand-off. The SDC check allows 25 ps of port slack against the block's
  SDC, where 15 ps was allowed, because one reference register serves all
  corners (doc/integration.rst, section Constraints).
- Documents. The specification's servo acquisition limits are given at
  each rate width, from the reference model (`make acquisition`), and the
  interface notes make eight port-level points exact.

No register moved stage, so the pipeline, its stage table and the
latencies stay. No ECO script or metal patch was made for this release.

| Figure | Release 3.0 (release-13) | Release 3.1 (release-18) |
|---|---|---|
| Setup, func, 8 ns; with grounded fill | +0.122 ns; +0.121 ns | +0.174 ns; +0.066 ns |
| Setup, func, 10 ns; with grounded fill | +2.122 ns; +2.121 ns | +2.174 ns; +2.066 ns |
| Hold, fast corner; func, slow corner | +0.093 ns; +0.306 ns | +0.089 ns; +0.311 ns |
| Setup, shift | +18.985 ns | +18.968 ns |
| Power, 125 / 100 MHz | 45.54 / 41.16 mW | 45.05 / 40.78 mW |
| Register clock skew / insertion | 0.204 / 2.140 ns | 0.209 / 2.234 ns |
| Placed standard cells, spares aside | 41,949 | 40,765 |
| Hold buffers | 870 | 705 |

The hand-off views that `make handoff` built from the final database of
release-18, with their sizes:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 108,822,706 bytes |
| Abstract | lef/pce_top.lef | 284,796 bytes |
| Timing model, slow, max RC | lib/pce_top_slow_1p08V_125C.lib | 1,737,932 bytes |
| Timing model, typical, nominal | lib/pce_top_typ_1p20V_25C.lib | 1,745,657 bytes |
| Timing model, fast, min RC | lib/pce_top_fast_1p32V_m40C.lib | 1,744,296 bytes |
| Netlist | netlist/pce_top.v | 5,034,151 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 12,169,825 bytes |
| Parasitics, slow, max RC | spef/pce_top_slow_1p08V_125C.spef | 51,555,414 bytes |
| Parasitics, typical, nominal RC | spef/pce_top_typ_1p20V_25C.spef | 51,555,411 bytes |
| Parasitics, fast, min RC | spef/pce_top_fast_1p32V_m40C.spef | 51,555,414 bytes |
| Constraints, 100 MHz | sdc/func.sdc | 5,999 bytes |
| Constraints, 125 MHz | sdc/func_125.sdc | 5,993 bytes |
| Constraints, shift | sdc/shift.sdc | 2,948 bytes |
| Port budgets, 100 MHz | sdc/budgets.txt | 1,477 bytes |
| Port budgets, 125 MHz | sdc/budgets_125.txt | 912 bytes |
| Pin order | pin_order.csv | 32,138 bytes |
| Spare map | spares.csv | 40,111 bytes |

## Earlier releases

Each release rebuilds from its own commit: a clean clone at that commit,
an empty build folder and `make release` (`make release
SIGNOFF_FLAGS=--record` wrote the recorded figures).

| Release | Run | Commit |
|---|---|---|
| 1.0 | release-02 | 91f0d18 |
| 1.1 | release-04 | 36fcb55 |
| 1.2 (metal revision 1 as a change on the base) | release-07 | 5e176d4 |
| 2.0 (new base, metal revision 1 and the power in the RTL) | release-10 | de999c7 |
| 3.0 (the 125 MHz grade on the same layout) | release-13 | 8e2b42a |
| 3.1 (the `presetn` fix, new base) | release-18 | e000f5b |

## Verification

The self-checking testbench (tb/) was written from the specification and
compares every descriptor, result and register read with its own reference
model. Its eleven runs (tb/runs) cover the sustained workload, one-step
and two-step exchanges over many Sync intervals, stamps out of order, lost
or repeated, back-to-back records of one client in every pair of kinds,
restart requests with records in flight, repeated and swept across the
consuming record, stale stamps after a restart, APB accesses under full
load with the exact wait of the first transfer after each reset, and each
reset alone and together at minimum length in every phase of a transfer,
including `presetn` while a table access waits for clears. A second
bench holds every memory and clock-gate enable, and the gain products'
profile select, to the specification's rule in every cycle.

The run list is locked, and at its default `pclk` phase one core cycle
more in a table access's wait hides between `pclk` edges at 10 ns: a hand
mutant that drops and retakes every waiting table access survived every
run at 10 ns (at 8 ns the restart run catches it). `make bench-phase`
runs the restart test again with `pclk` 5 ns after `core_clk`, at 10 and
8 ns, where that cycle moves `apb_ready` by an edge. The design passes,
and the mutant (tests/cases/regs_wait_retake.patch) must fail on the
`apb_ready` edge alone. It runs in `make ci`, outside sign-off's bench.

One run replays vectors of the Python reference model (model/). The
Murphi models of the exchange and of the pipeline (`make model`, about 80 s)
check ownership, order and deadlock. Sign-off repeats the runs on the
synthesized and routed netlists.

The clock report (`make clock-report`, one of the own checks) times the
routed layout in both modes at every corner on sign-off's extraction. At
the slow corner (max RC) it judges core_clk:

| Figure | Taken over | Limit |
|---|---|---|
| Skew | register clock pins | 0.25 ns |
| Insertion (latest arrival) | register clock pins | 2.262 ns |
| Offset of each SRAM clock pin | its capture registers | from its design value to 0.10 ns over it |

The SRAM clock pins are left out of skew and insertion, because each
arrives early by design (Anticline-PCE specification, section Floorplan,
SRAM clock offsets). The capture registers of a pin are those whose data
input the read data of its port reaches directly or through buffers and
inverters, and a port that drives no register (a write-only port) takes
those of its macro's other port. The offset is the mean late arrival of
the capture registers less the pin's late arrival, divided by the late
derate of 1.05, so that it is at nominal delay as the design values are.
The report also fails where an SRAM clock pin has no capture register,
where a pin has no row in flow/config/macro_offsets.tsv or a row matches
no pin, and where the constraints set a derate that it cannot divide out.

Release 2.0's layout has balanced clocks. On its database (run
release-10) the report reads 0.208 ns of skew over 5,276 register clock
pins, and offsets of -0.075 to +0.046 ns against design values of 0.64
and 0.77 ns, so it fails there, as it must. `make clock-limits-test`
holds the report to written trees: each limit and each of these faults
must fail it, and a tree with early SRAM clocks must pass.

Release 2.0's review tried 48 mutants of the power-saving enables by hand.
Two survived with no test, because neither changes a port, a register or
an enable (runs/release-10.rst, section Review of the enables). Both are
answered now:

| Mutant | What answers it | Target |
|---|---|---|
| The gain profile left unzeroed for records that do not complete (tests/cases/power_profile_unzeroed.patch) | The power-saving bench holds the profile select of the gain products (`u_servo.s11_profile`) to the specification's rule. Built in a patched copy of the RTL, the mutant fails both seeds on that rule alone (3,281 and 3,235 faults) | `make power-bench-mutant` |
| The S5 capture enable without its access term (tests/cases/capture_no_access.patch) | A proof that it is the same function: the matcher of the design and of the patched copy, read at RTL into one miter, are equal at every output under any inputs from a cleared start. A copy that drops the completion term instead (tests/cases/capture_no_complete.patch) must be shown to differ, and differs at step 3 | `make equiv-capture` |

Each target fails when its mutant is not caught or not proved, including
a proof that ends undecided or out of time. Both run in `make ci`, in
about 15 s together from an empty build folder.

- The profile rule's checker is bound into the servo unit, so it acts
  where the design keeps its hierarchy (`make power-bench`, the mutant
  copy and sign-off's coverage runs) but not in sign-off's mutant runs,
  which flatten the RTL.
- The review made the capture mutant on the RTL before the clean-up of
  review case 31, where the gate took a register loaded with the access
  and read terms (`ts_access & (|ts_read)`) and the mutant loaded it with
  the read term alone. The clean-up took the term from the matcher's S4
  bits, so the patch forms it from the S4 copies of the read enables,
  without the access term. The specification says why the term is implied
  (section Memory enables and clock gates).
- The proof starts with every register of both copies at zero. From any
  other start the two differ only on `s4_convert` while the S4 valid bit,
  which a core reset clears, holds the gate off. That part rests on the
  specification's argument, not on the proof.
- Our equivalence tool gave no answer on this pair, so SymbiYosys with
  ABC's PDR runs the proof (tools/README.rst).

## Using the repository

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, with OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys and ABC, Python 3 and the IHP SG13G2 PDK
in `$PDK_ROOT`. `make model` also needs the Debian package rumur.

The test command is `.ci/run`, which installs its packages and runs
`make ci`: the sign-off command's lock, design, bench and mutant checks,
its lock, design and bench checks of the 125 MHz grade
(signoff/pce-125.toml, the bench at 8 ns), the reference model's checks, the manufacturability rule tests, the flow
through global placement with its constraint, macro and supply checks,
the equivalence of the placed netlist with the RTL, the check of the
sign-off feed points against the grid, the check of the SRAM clock offset
table against the kit's views (with a changed offset that must fail it),
the early sign-off on the placed
DEF, the floorplan, spare and scan check with its bad inputs, the
bad-input tests of the clock report's limits and of both power groupings,
and the answers to the two surviving mutants of the enables (`make
power-bench-mutant`, `make equiv-capture`) and of the table-wait mutant
(`make bench-phase`). Where eco/ holds a metal
change, it also runs that change's lock, design and bench checks on a
copy with the patches applied
(signoff/pce-eco.toml). eco/ holds none now, so that step stands down and
make ci says so.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models of the exchange and the pipeline |
| `make acquisition` | the servo's frequency acquisition limits by width and gain, from the reference model (the specification's section Servo) |
| `make power-bench`, `make power-bench-test` | the power-saving bench's two runs, and its forced-enable cases |
| `make bench-phase` | the restart test with `pclk` 5 ns after `core_clk` at 10 and 8 ns, on the design and on a copy whose waiting table accesses are dropped and retaken, which must fail on the `apb_ready` edge alone |
| `make power-bench-mutant` | the power-saving bench on a copy with the unzeroed-profile mutant, which must fail on the profile rule alone |
| `make equiv-capture` | the proof that the S5 capture enable without its access term equals the design, and its bad case |
| `make place` | synthesis, floorplan, pins, scan, grid, placement and stitching |
| `make gds` | clock tree, routing, fill and the merged GDS |
| `make eco` | the metal-only change in eco/ on the final database, finished and streamed (eco/README.rst) |
| `make eco-src`, `make eco-synth` | the patched copy of RTL, bench and model in build/eco/src, and its synthesis as the equivalence reference |
| `make eco-bench` | every testbench run on the patched copy |
| `make eco-paths` | the worst paths through every net that the change touched |
| `make handoff` | GDS, abstract, timing models, netlists, parasitics, pin order and spare map, from the base (from the change where eco/ holds one), and the constraints and port budgets of both grades (sdc/func.sdc at 100 MHz, sdc/func_125.sdc at 125 MHz, one sdc/shift.sdc), with each grade's constraint and model checks |
| `make signoff` | everything from an empty build folder: the sign-off of both grades and the density variant side by side, then the hand-off views, the GDS comparison's own test and the own checks; with a change in eco/, all of them on the change too |
| `make signoff-density` | the kit's density rules on the merged GDS, as the variant pce-density (and pce-eco-density with a change) |
| `make gds-base-compare` | the base and the changed GDS compared layer by layer below Metal1 |
| `make release` | `make signoff`, the release bars of both grades (of the change too, where there is one), then `make fill-timing` at both periods |
| `make fill-timing` | our estimate of the fill's effect on timing, on the final database, at CORE_PERIOD (8 unless given) against the sign-off report of the grade with that period |
| `make picture` | the layout picture from the final DEF, with the spare clusters |
| `make cell-causes` | the cells that each stage added, by cause |
| `make spare-check` | the spares of the final DEF held to their plan (part of make own-checks) |
| `make clock-report` | clock latency, skew over the register clock pins, the SRAM clock offsets and slew in both modes at every corner, with their limits |
| `make macro-offsets` | the SRAM clock offset table (flow/config/macro_offsets.tsv) from the kit's views; `make macro-offsets-check` compares the committed table with it |
| `make power-groups POWER_RUN=NAME` | the sign-off power check's instance table grouped by cause |
| `make power-units POWER_RUN=NAME` | the same table by RTL unit and pipeline stage, through the routed netlist |
| `make handoff-record HANDOFF_RECORD_COMMIT=SHA` | writes interface/ from the views that `make handoff` built |

`build/` may be a link to a scratch folder. Every stage saves its
database under `build/flow/<stage>/` and reruns only when the content of
its inputs changes.

The block has two speed grades on one layout and one GDS, each with a
sign-off configuration of its own: signoff/pce.toml at 100 MHz (core_clk
at 10 ns) and signoff/pce-125.toml at 125 MHz (8 ns). The layout is
implemented at 8 ns, and flow/config/grades.mk names the grades and their
periods. A release is `make release SIGNOFF_FLAGS=--record` in a clean
clone with an empty build folder. After the layout flow, it runs:

- the sign-off of both grades, six cores each, into build/signoff/pce and
  build/signoff/pce-125, beside the density variant (pce-density);
- the hand-off views of both grades beside the own checks, which time the
  layout at 8 ns;
- the release bars of both grades side by side, into
  build/signoff/pce-release and build/signoff/pce-125-release;
- the fill timing estimate at 10 ns against build/signoff/pce, into
  build/flow/fill_timing, and at 8 ns against build/signoff/pce-125, into
  build/flow/fill_timing_125.

A step that fails stops make with a non-zero exit. With `--record` each
grade writes its figures to runs/signoff.csv under its own name. The file
holds no figures of pce-125 yet, so its release bars fail the record check
until a run with `--record` has written them.

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, floorplan derivation and budgets.
- doc/interface.rst: ports, registers and what is seen at them.
- doc/design_review.rst: the review cases and what covers them.
- doc/integration.rst: what the chip top needs, and the hand-off views.
- runs/: the run table and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.
