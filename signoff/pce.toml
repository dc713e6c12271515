# The block is signed off with the decks of a plain block. The density
# variant (-D decks=-density) adds the kit's density rules on the same GDS,
# under the name pce-density, so that what it leaves open is its own.
include = ["signoff/pce.limits.toml", "signoff/decks$decks.toml", "signoff/block.toml"]
name = "pce$decks"

[vars]
decks = ""
design = "design.json"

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
synth = "build/flow/synth/pce_top.v"
def = "build/flow/final/pce_top.def"
gds = "build/flow/final/pce_top.gds"

# POWER-SAVING ENABLES
# A second bench holds every memory enable and clock-gate enable to the
# specification's rule in every cycle, through checkers bound into the
# kit's gating cell and the macros. It counts for coverage and mutants.
[[extra_bench]]
top = "pce_power_tb"
files = ["tb/pce_ref.sv", "tb/pce_traffic.sv", "tb/pce_power_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# RELEASE 2.0 TARGETS
# Power on the sign-off workload, and the static drop of each rail as a
# share of the supply.
[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "ir_drop_pct"
max = 0.13
