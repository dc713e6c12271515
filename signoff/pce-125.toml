# The 125 MHz grade of the block: the same build, layout and GDS as the
# 100 MHz grade (signoff/pce.toml), judged against the grade's own limits,
# with core_clk at 8 ns. Its design description (design-125.json) differs
# from design.json only in core_clk's period, so that the bench runs at
# 8 ns. The density variant is pce-125-density.
include = ["signoff/pce-125.limits.toml", "signoff/decks$decks.toml", "signoff/block.toml"]
name = "pce-125$decks"
design = "design-125.json"

[vars]
decks = ""

# MODES
# The functional SDC at this grade's period (125 MHz).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/pce_top.v"
def = "build/flow/final/pce_top.def"
gds = "build/flow/final/pce_top.gds"

# POWER-SAVING ENABLES
# The second bench, as in the 100 MHz grade.
[[extra_bench]]
top = "pce_power_tb"
files = ["tb/pce_ref.sv", "tb/pce_traffic.sv", "tb/pce_power_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# RELEASE 3.0 TARGETS OF THE 125 MHz GRADE
# Power on the sign-off workload at 125 MHz, and the static drop of each
# rail as a share of the supply.
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "ir_drop_pct"
max = 0.16
