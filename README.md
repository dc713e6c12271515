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

The picture is the routed block of run release-02, drawn by `make picture`
from its final DEF (west edge on the left): the nine SRAMs in three rows
(grey), the logic cells (green) in the west column and the two bands
between the SRAM rows, and Metal4 (orange) and Metal5 (purple) drawn
see-through over them. The front end and sequence matcher sit in the upper
band, the arithmetic and servo in the lower band. The west-to-east buses
cross the block on Metal5 along the bands, and Metal4 runs north-south in
the channels between the SRAMs. Fill, fill cells, Metal2, Metal3 and the
supply grid are not drawn.

## Targets and results

Figures come from run release-02: `make release SIGNOFF_FLAGS=--record`
in a clean clone of commit 91f0d18 with an empty build folder and HOME,
which rebuilt the block to GDS and the hand-off views, ran the whole
sign-off (with `--record`), its density variant and the project's own
checks, then the sign-off command's release bars, and last the fill timing
estimate. The record is runs/release-02.rst, with excerpts in
runs/release-02-report.txt, the fill timing table in
runs/release-02-fill-timing.txt and the recorded figures in
runs/signoff.csv.

| Target | Required | Measured | From |
|---|---|---|---|
| Throughput | 100 M records/s, one a cycle | 100 M records/s | bench workload run |
| Delay_Req latency | constant, at most 6 cycles | 6 on every descriptor | bench, all runs |
| Result latency | constant, at most 15 cycles | 15 on every result | bench, all runs |
| Servo updates of one client | in arrival order, none lost | held, back to back too | bench backtoback and restart runs, pipeline model |
| Setup, func, slow corner (5% OCV, 300 ps) | 0 ns or more | +0.512 ns | release-02 |
| Hold, func and shift, fast corner | 0 ns or more | +0.026 ns | release-02 |
| Hold, func, slow corner | 0 ns or more | +0.289 ns | release-02 |
| Setup, shift, slow corner | 0 ns or more | +18.96 ns | release-02 |
| Setup and fast hold with the fill (our estimate) | none stated | +0.350 ns and +0.056 ns | make fill-timing in release-02 |
| Port register skew, core_clk | 500 ps or less | 153 ps | release-02 |
| Clock pin slew, typical | 150 ps or less | 66 ps | release-02 |
| Static IR drop per rail (block share) | 2% or less | 0.13% VDD, 0.13% VSS | release-02 |
| Manufacturability rules on the routed database and the GDS | 0 violations | 0 | make mfg-check in release-02 |
| DRC and LVS (IHP decks of a plain block, no waiver) | clean | clean | release-02 |
| Metal density (the kit's density rules, variant pce-density) | in range | every layer the block draws in range; TopMetal2 is the chip's | release-02 |
| Scan | 8 chains within 10% | 8 chains of 657 to 658 flops | release-02, make scan-shift |
| Cells | about 30,000 | 29,450 synthesized (41,768 placed with buffers, fill aside) | release-02 |
| Starting utilization | 50% per band | 50% per band at floorplan | specification, section Floorplan |
| Outline | 1.5:1, fixed at RTL freeze | 2,630.88 x 1,753.92 um | release-02 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.4% | release-02 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (30 and 18 at the release bars, by the main bench alone) | release-02 |
| Power (workload activity) | none stated | 49.9 mW | release-02 |

## Status

The whole `signoff run signoff/pce.toml` of release-02 ended in

    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(record wrote the run's figures to runs/signoff.csv). Level pce is signed
off with the decks of a plain block. The kit's density rules ran on the
same merged GDS in the variant pce-density (`make signoff-density`, part of
`make signoff`), which ended in

    SIGNOFF PARTIAL pce-density (not signed off): 0 passed; open: drc; not run: ...

with one listed item, rule/TM2.c, the kit's global TopMetal2 minimum of
25%: TopMetal2 is the chip's layer, and the block draws none. Every other
density rule passed. The project's own checks (`make own-checks`:
manufacturability rules on the routed DEF and the merged GDS, four-state
reset simulation, scan shift through every chain, clock skew, insertion
and slew) passed on the routed database.

The release bars (`signoff run signoff/pce.toml --release`, the second
step of `make release`) on the same build ended in

    SIGNOFF PASS pce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off now times the cells with the kit's installed Liberty views, the
ones that synthesis, the layout flow and the hand-off models use. Run
release-1.0 was judged with the place-and-route platform's older copy,
which read setup 0.360 ns and fast hold 0.038 ns better on the same
layout.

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
  such pieces in release-02), because the router narrows a wire over the
  whole length of its target pin. Everywhere else the trunk is at double
  width on Metal4 and Metal5, and no trunk wire runs more than 0.96 um off
  them.
- The block's metal fill is in the GDS only, and sign-off extracts the
  database without it. `make fill-timing` is our own estimate of its
  effect, with the fill taken as grounded: on sign-off's worst paths setup
  falls by 0.162 ns to +0.350 ns and fast hold rises to +0.056 ns. One
  net, `u_vclock.s8_path_sum[5]`, would come about 14 fF over its driver's
  capacitance limit at the slow corner's max RC with grounded fill
  (runs/release-02.rst). The Metal5 strips sit exactly at the kit's
  wide-metal spacing to a 0.20 um chip wire on each reserved track
  (doc/integration.rst, section Fill and density).
- The hand-off SPEF and timing models are at nominal RC. Sign-off times
  the slow corner at the capacitance times 1.12 and the fast at 0.88.
- The `cells` entry of the specification's limits (60,000) is a ceiling
  at twice the 30,000-cell estimate, because synthesis settings alone can
  move a count by about half. The design is sized against the estimate.
- The power-saving bench (tb/pce_power_tb.sv) checks every memory and
  clock-gate enable against the specification in every cycle. It counts
  for coverage and mutants only; the sign-off command runs neither it at a
  release nor on the netlists. At the release bars of release-02, by the
  main bench alone, 30 of 30 and 18 of 20 mutants are caught, with 7 and 23
  set aside by rule. The two survivors (97 and 104) and mutant 7 change
  only a power-saving enable that no port can see (runs/release-1.0.rst).

## Release 1.0

Release 1.0 is run release-02 at commit 91f0d18 (`make release
SIGNOFF_FLAGS=--record` from a clean clone, an empty build folder and an
empty HOME). Its sign-off and its release bars both ended in SIGNOFF PASS
(section Status), and its density variant in SIGNOFF PARTIAL with the
chip's TopMetal2 as its one listed item. An earlier attempt, run
release-1.0 at commit 342482d, ran the density rules inside the sign-off
and so ended in SIGNOFF OPEN and its release bars in SIGNOFF FAIL on that
item (runs/release-1.0.rst). `make handoff` built these views from the
final database of release-02, and they are what goes to the chip top:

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
| `make signoff` | everything from an empty build folder, the sign-off command, its density variant and the own checks |
| `make signoff-density` | the kit's density rules on the merged GDS, as the variant pce-density |
| `make release` | `make signoff`, the sign-off command's release bars, then `make fill-timing` |
| `make fill-timing` | our estimate of the fill's effect on timing, on the final database |
| `make picture` | the layout picture from the final DEF |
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
