# A metal-only change on the base block's final database. make eco builds
# it: the patches of eco/ applied to a copy of the RTL and the bench
# (build/eco/src), that copy synthesized as the reference, and the change
# routed on the base database. The density variant is pce-eco-density.
# While eco/ holds no change this configuration is not run.
include = ["signoff/pce.limits.toml", "signoff/decks$decks.toml", "signoff/block.toml"]
name = "pce-eco$decks"
design = "build/eco/design.json"

[vars]
decks = ""

# MODES
# The functional SDC at this grade's period (100 MHz).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco/flow/synth/pce_top.v"
def = "build/flow/eco/final/pce_top.def"
gds = "build/flow/eco/final/pce_top.gds"

# POWER-SAVING ENABLES
# The second bench, as patched with the main one.
[[extra_bench]]
top = "pce_power_tb"
files = ["build/eco/src/tb/pce_ref.sv", "build/eco/src/tb/pce_traffic.sv", "build/eco/src/tb/pce_power_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# BASE LAYERS
# Every cell of the base stays in its place with its size, fill cells too,
# and only metal and vias change.
[frozen]
start = "build/flow/final/pce_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal change is made in metal only, with spare cells, on base layers that the chip keeps"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Each change adds its own goal on nets_rerouted: the count of nets whose
# pins it changes.
