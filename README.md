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

Figures come from the sign-off run signoff-01 (`make signoff` from an
empty build folder at commit d43920a), recorded in runs/signoff-01.rst,
runs/signoff-01-report.txt and runs/signoff.csv, unless the row names
another run. The earlier run route-02 gave the same figures.

| Target | Required | Measured | From |
|---|---|---|---|
| Throughput | 100 M records/s, one a cycle | 100 M records/s | bench workload run |
| Delay_Req latency | constant, at most 6 cycles | 6 on every descriptor | bench, all runs |
| Result latency | constant, at most 15 cycles | 15 on every result | bench, all runs |
| Servo updates of one client | in arrival order, none lost | held, back to back too | bench backtoback and restart runs, pipeline model |
| Setup, func, slow corner (5% OCV, 300 ps) | 0 ns or more | +1.221 ns | signoff-01 |
| Hold, func and shift, fast corner | 0 ns or more | +0.054 ns | signoff-01 |
| Hold, func, slow corner | 0 ns or more | +0.314 ns | signoff-01 |
| Setup, shift, slow corner | 0 ns or more | +18.95 ns | signoff-01 |
| Port register skew, core_clk | 500 ps or less | 146 ps | signoff-01 |
| Clock pin slew, typical | 150 ps or less | 76 ps | signoff-01 |
| Static IR drop per rail (block share) | 2% or less | 0.13% VDD, 0.14% VSS | signoff-01 |
| Manufacturability rules on the routed database | 0 violations | 0 | make mfg-check on signoff-01 |
| DRC and LVS (IHP decks, no waiver) | clean | clean | signoff-01 |
| Scan | 8 chains within 10% | 8 chains of 656 to 657 flops | signoff-01, make scan-shift |
| Cells | about 30,000 | 29,283 synthesized (40,215 placed with buffers, fill aside) | runs/rate-width.rst, signoff-01 |
| Starting utilization | 50% per band | 50% per band at floorplan | specification, section Floorplan |
| Outline | 1.5:1, fixed at RTL freeze | 2,630.88 x 1,753.92 um | signoff-01 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.5% | signoff-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff-01 |
| Power (workload activity) | none stated | 49.6 mW | signoff-01 |

## Status

The block is signed off: the whole `signoff run signoff/pce.toml` of
signoff-01 ended in SIGNOFF PASS with every check passed or not applicable,
and the project's own checks (`make own-checks`: manufacturability rules,
four-state reset simulation, scan shift through every chain, clock skew,
insertion and slew) pass on the routed database. RTL freeze is at commit
bea73f5. The block has one level, so flat timing across a hierarchy does
not arise.

Notes that a reader should know:

- The IR drop figure rests on assumed feed points. Sign-off feeds the
  TopMetal1 straps where the chip's TopMetal2 straps are taken to cross
  them (one per supply every 200 um). The chip has not fixed its straps, so
  the figure must be checked again when it has (doc/integration.rst).
- The SRAM timing comes from the kit's Liberty views. The fast views are
  characterized at -55 C, the nearest that the kit has to -40 C.
- The manufacturability check lets the router's taper of the double-width
  clock trunk stand where it lies over the pin that the wire enters (23
  such pieces), because the router narrows a wire over the whole length of
  its target pin. Everywhere else the trunk is at double width on Metal4
  and Metal5.
- The `cells` entry of the specification's limits (60,000) is a ceiling
  at twice the 30,000-cell estimate, because synthesis settings alone can
  move a count by about half. The design is sized against the estimate.
- Five mutants of the default draw survive, within the bars. Four change
  only a power-saving enable that no port can see. The fifth, the test-mode
  bypass of the APB reset synchronizer, changes only the wait of the first
  transfer after presetn while test_mode is high, which the interface
  notes give as a bound.

## Verification

The self-checking testbench (tb/) was written from the specification and
compares every descriptor, result and register read with its own reference
model. Its eleven runs (tb/runs) cover the sustained workload, one-step
and two-step exchanges over many Sync intervals, stamps out of order, lost
or repeated, back-to-back records of one client in every pair of kinds,
restarts with records in flight, APB accesses under full load, and each
reset alone and together at minimum length in every phase of a transfer.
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
the equivalence of the placed netlist with the RTL, the early sign-off on
the placed DEF, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models of the exchange and the pipeline |
| `make place` | synthesis, floorplan, pins, scan, grid, placement and stitching |
| `make gds` | clock tree, routing, fill and the merged GDS |
| `make handoff` | GDS, abstract, timing models, netlists, parasitics, SDC, pin order |
| `make signoff` | everything from an empty build folder, the sign-off command and the own checks |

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
