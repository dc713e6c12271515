# Anticline-PCE

Anticline-PCE is the PTP client emulation engine of our timing test
instrument. It runs the IEEE 1588 end-to-end delay exchange of up to 1,024
emulated PTP clients across the chip's sixteen GbE ports: it takes one
ingress record per 100 MHz cycle, answers each Sync with a Delay_Req
descriptor 6 cycles later, and delivers a result (offset, mean path delay,
servo frequency) 15 cycles after the record that completes an exchange.
Each client has its own virtual clock and PI servo. The block is built in
IHP SG13G2 with about 29,000 standard cells and nine SRAM macros, and is
handed to the chip top as a hard macro.

![Routed block](doc/layout.png)

The picture shows the routed block (west edge on the left): three rows of
SRAMs, the front end and sequence matcher in the upper band, and the
arithmetic and servo in the lower band.

## Targets and results

Figures come from run release-1.0: `make release` in a clean clone of
commit 342482d with an empty build folder, which rebuilt the block to GDS
and the hand-off views, ran the whole sign-off (with `--record`) and the
project's own checks, and then the sign-off command's release bars. The
record is runs/release-1.0.rst, with excerpts in
runs/release-1.0-report.txt and the recorded figures in runs/signoff.csv.

| Target | Required | Measured | From |
|---|---|---|---|
| Throughput | 100 M records/s, one a cycle | 100 M records/s | bench workload run |
| Delay_Req latency | constant, at most 6 cycles | 6 on every descriptor | bench, all runs |
| Result latency | constant, at most 15 cycles | 15 on every result | bench, all runs |
| Servo updates of one client | in arrival order, none lost | held, back to back too | bench backtoback and restart runs, pipeline model |
| Setup, func, slow corner (5% OCV, 300 ps) | 0 ns or more | +0.872 ns | release-1.0 |
| Hold, func and shift, fast corner | 0 ns or more | +0.064 ns | release-1.0 |
| Hold, func, slow corner | 0 ns or more | +0.348 ns | release-1.0 |
| Setup, shift, slow corner | 0 ns or more | +18.97 ns | release-1.0 |
| Port register skew, core_clk | 500 ps or less | 154 ps | release-1.0 |
| Clock pin slew, typical | 150 ps or less | 64 ps | release-1.0 |
| Static IR drop per rail (block share) | 2% or less | 0.13% VDD, 0.13% VSS | release-1.0 |
| Manufacturability rules on the routed database and the GDS | 0 violations | 0 | make mfg-check in release-1.0 |
| DRC and LVS (IHP decks, no waiver) | clean | LVS clean; DRC clean but the kit's TopMetal2 density (TM2.c), see Status | release-1.0 |
| Metal density (the kit's density rules) | in range | every layer the block draws in range; TopMetal2 is the chip's | release-1.0 |
| Scan | 8 chains within 10% | 8 chains of 657 to 658 flops | release-1.0, make scan-shift |
| Cells | about 30,000 | 29,450 synthesized (41,768 placed with buffers, fill aside) | release-1.0 |
| Starting utilization | 50% per band | 50% per band at floorplan | specification, section Floorplan |
| Outline | 1.5:1, fixed at RTL freeze | 2,630.88 x 1,753.92 um | release-1.0 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.4% | release-1.0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (29 and 18 by the main bench alone) | release-1.0 |
| Power (workload activity) | none stated | 49.4 mW | release-1.0 |

## Status

The whole `signoff run signoff/pce.toml` of release-1.0 ended in
SIGNOFF OPEN: 28 checks passed, four were not applicable (frozen, rebuilt,
levels and faults, which the configuration does not use) and record was
written. The one open item is the kit's global TopMetal2 density rule
(TM2.c) in the drc check, listed in signoff/pending with a reason that
starts with 'tool:'. The product's manufacturability rules give TopMetal2
to the chip, so the block draws none and cannot meet a 25% minimum on it.
The manufacturability check stands in: it fails any TopVia2 or TopMetal2
shape in the block's GDS, and every other density rule of the kit passes.
The project's own checks (`make own-checks`: manufacturability rules on the
routed DEF and the merged GDS, four-state reset simulation, scan shift
through every chain, clock skew, insertion and slew) passed on the routed
database.

The release bars (`signoff run signoff/pce.toml --release`, the second step
of `make release`) were then run on the same build. Every check passed,
record included, except drc, which ended in SIGNOFF FAIL pce (not signed
off): 29 passed; failed: drc, because a release allows no open item and
the TopMetal2 density row is open. The block is therefore not signed off
for release by the sign-off command.

The RTL was frozen for the outline at commit bea73f5. It has since changed
only for review cases 19 to 21 (restart requests and Delay_Req IDs), with
the outline, macro places and pin sides as frozen. The block has one
level, so flat timing across a hierarchy does not arise.

Notes that a reader should know:

- The IR drop figure rests on assumed feed points. Sign-off feeds the
  TopMetal1 straps where the chip's TopMetal2 straps are taken to cross
  them (one per supply every 200 um, generated by flow/feed_points.py). The
  chip has not fixed its straps, so the figure must be checked again when
  it has (doc/integration.rst).
- The SRAM timing comes from the kit's Liberty views. The fast views are
  characterized at -55 C, the nearest that the kit has to -40 C.
- The manufacturability check lets the router's taper of the double-width
  clock trunk stand where it lies over the pin that the wire enters (17
  such pieces in release-1.0), because the router narrows a wire over the
  whole length of its target pin. Everywhere else the trunk is at double
  width on Metal4 and Metal5, and no trunk wire runs more than 0.96 um off
  them.
- The block's metal fill is in the GDS only. Sign-off extracts the database
  without it, so its effect on timing is not measured. The Metal5 strips
  sit exactly at the kit's wide-metal spacing to a 0.20 um chip wire on
  each reserved track (doc/integration.rst, section Fill and density).
- The `cells` entry of the specification's limits (60,000) is a ceiling
  at twice the 30,000-cell estimate, because synthesis settings alone can
  move a count by about half. The design is sized against the estimate.
- The power-saving bench (tb/pce_power_tb.sv) checks every memory and
  clock-gate enable against the specification in every cycle. It counts
  for coverage and mutants only; the sign-off command runs neither it at a
  release nor on the netlists. By the main bench alone 29 of 30 and 18 of
  20 mutants are caught. The two survivors and the one set aside change
  only a power-saving enable that no port can see (runs/release-1.0.rst).

## Release 1.0

Release 1.0 is run release-1.0 at commit 342482d (`make release` from a
clean clone and an empty build folder). Its sign-off ended in SIGNOFF OPEN
and its release bars in SIGNOFF FAIL, both on the kit's TopMetal2 density
rule alone (section Status). `make handoff` built these views from the
final database of that run, and they are what goes to the chip top:

| View | File | Size |
|---|---|---|
| Layout, with the block's fill | gds/pce_top.gds | 104,812,942 bytes |
| Abstract | lef/pce_top.lef | 276,928 bytes |
| Timing model, slow | lib/pce_top_slow_1p08V_125C.lib | 1,716,457 bytes |
| Timing model, typical | lib/pce_top_typ_1p20V_25C.lib | 1,715,579 bytes |
| Timing model, fast | lib/pce_top_fast_1p32V_m40C.lib | 1,723,535 bytes |
| Netlist | netlist/pce_top.v | 4,817,382 bytes |
| Netlist with supplies | netlist/pce_top.pg.v | 12,065,714 bytes |
| Parasitics (one file at nominal RC, for every corner) | spef/pce_top.spef | 60,237,031 bytes |
| Constraints | sdc/func.sdc, sdc/shift.sdc, sdc/budgets.txt | 5,433, 2,876 and 1,477 bytes |
| Pin order | pin_order.csv | 32,138 bytes |

What stays open or assumed:

- The kit's global TopMetal2 density (TM2.c) fails at block level, because
  TopMetal2 is the chip's. The chip's straps and fill must meet it.
- The IR drop rests on the assumed TopMetal2 strap positions of
  doc/integration.rst. It must be checked again when the chip fixes them.
- The SRAMs' fast view is the kit's -55 C characterization.
- The fill's effect on timing is not measured, and the Metal5 strips keep
  no margin over the kit's spacing to a 0.20 um chip wire.
- The timing models read up to 18.3 ps of hold better than the netlist on
  the long input nets (doc/integration.rst, section Timing models).

## Verification

The self-checking testbench (tb/) was written from the specification and
compares every descriptor, result and register read with its own reference
model. Its eleven runs (tb/runs) cover the sustained workload, one-step
and two-step exchanges over many Sync intervals, stamps out of order, lost
or repeated, back-to-back records of one client in every pair of kinds,
restart requests with records in flight, repeated and swept across the
consuming record, stale stamps after a restart, APB accesses under full
load with the exact wait of the first transfer after each reset, and each
reset alone and together at minimum length in every phase of a transfer.
A second bench holds every memory and clock-gate enable to the
specification's rule in every cycle.
One run replays vectors of the Python reference model (model/). The
Murphi models of the exchange and of the pipeline (`make model`, about 80 s)
check ownership, order and deadlock. Sign-off repeats the runs on the
synthesized and routed netlists.

## Using the repository

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, with OpenROAD, KLayout,
Verilator, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model`
also needs the Debian package rumur.

The test command is `.ci/run`, which installs its packages and runs
`make ci`: the sign-off command's lock, design, bench and mutant checks,
the reference model's checks, the manufacturability rule tests, the flow
through global placement with its constraint, macro and supply checks,
the equivalence of the placed netlist with the RTL, the check of the
sign-off feed points against the grid, the early sign-off on the placed
DEF, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models of the exchange and the pipeline |
| `make place` | synthesis, floorplan, pins, scan, grid, placement and stitching |
| `make gds` | clock tree, routing, fill and the merged GDS |
| `make handoff` | GDS, abstract, timing models, netlists, parasitics, SDC, pin order |
| `make signoff` | everything from an empty build folder, the sign-off command and the own checks |
| `make release` | `make signoff`, then the sign-off command's release bars |
| `make cell-causes` | the cells that each stage added, by cause |

`build/` may be a link to a scratch folder. Every stage saves its
database under `build/flow/<stage>/` and reruns only when the content of
its inputs changes.

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, floorplan derivation and budgets.
- doc/interface.rst: ports, registers and what is seen at them.
- doc/design_review.rst: the review cases and what covers them.
- doc/integration.rst: what the chip top needs, and the hand-off views.
- runs/: the run table and a record of each run that decided something.
- tools/README.rst: the tools, their versions and which one runs each step.
