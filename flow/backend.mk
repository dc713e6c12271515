# Read after flow/flow.mk, whose placement stage, input hashes and router
# command these stages continue from.

include tools/backend.mk

.PHONY: cts route final gds picture eco cell-causes

SHIFT_SDC = constraints/shift.sdc
export SHIFT_SDC

# FAST CORNER
export CELL_LIB_FAST = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_FAST = $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_fast_1p32V_m55C.lib)

# CLOCK TREE SETTINGS
# The hold uncertainty on the SRAM clock pins is the constraints' 50 ps plus
# 100 ps of margin into the macros.
export CORE_CLOCK_PORT = core_clk
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
# Sinks per leaf cluster. With 8, the routed tree came out 0.31 to 0.47 ns
# wide before its balance, which then took 376 buffers, and scan data
# crossed leaves in 156 hold buffers. With 16 the leaves are half as many
# and fuller, the routed tree 0.26 ns wide, and the balance took 43
# buffers (runs/release-08.rst).
export CTS_CLUSTER_SIZE = 16
export CTS_MAX_SKEW = 0.15
# Every macro clock pin arrives early by its design offset, derived in
# flow/config/macro_offsets.tsv. The tree and the routed balance aim this
# far inside the window of 0 to 0.10 ns over the offset, at nominal delay
# (the late arrivals over 1 + MACRO_CLOCK_DERATE).
export MACRO_OFFSETS
export MACRO_CLOCK_DERATE
export MACRO_OFFSET_AIM = 0.05
# A routed balance buffer before a macro adds some 0.12 ns, more than the
# window. Within half of that a macro's first balance buffer is sized
# along this list, slowest first, until the pin is this close to its aim.
export MACRO_OFFSET_TOLERANCE = 0.04
export MACRO_BALANCE_STEP = 0.13
# Behind the gate's weak output a larger buffer is the slower one, since
# its input load delays the gate more than its own drive saves.
export MACRO_BALANCE_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
# A pin too early by less than half a buffer takes a load cell on its
# gate's output, a buffer with its output open, whose input (2.5 to 16 fF
# along this list) slows the gate by some 0.01 to 0.08 ns.
export MACRO_LOAD_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# A gate is copied where its clock pins span more than this, in um, into
# parts of no fewer pins than the minimum. The minimum is one pin: with 4,
# a part of 6 descriptor registers stayed whole across 950 um, its tree
# came out 0.15 ns later than any other after routing, and the balance
# then took 598 buffers to follow it (runs/release-08.rst).
export CLOCK_GATE_SPAN = 400
export CLOCK_GATE_MIN_PINS = 1
export TRUNK_BUFFER_PADDING = 4
# Clock pins of two gates closer than the column width in x and the row
# span in y, in um, share a Metal4 track, so one gate moves by the shift.
export TRUNK_GATE_COLUMN = 2.0
export TRUNK_GATE_ROWS = 8.0
export TRUNK_GATE_SHIFT = 4.8
export TRUNK_BUFFER_SMALL = sg13g2_buf_1 sg13g2_buf_2
export TRUNK_BUFFER_MIN = sg13g2_buf_4
# SUPPLY SPREAD
# With SUPPLY_SPREAD at routed, cells on the routed database move off the
# rails whose static drop estimate (rails and stacks only, by
# flow/supply_spread.py) is over the budget, before the tree is balanced;
# none leaves them. The budget is in mV of the estimate, which read 1.0 mV
# where sign-off's static drop on release-03 read 1.52 mV at most, under
# the 0.13% of 1.2 V (1.56 mV) that the release keeps. A flop's and another
# cell's power are release-03's means at the sign-off workload (17.5 mW
# over 5,263 flops, 8.1 mW over 29,660 cells); a clock cell's is the
# timer's on sign-off's parasitics, scaled by the 1.42 by which sign-off's
# clock power exceeded it on release-03. Flops and logic move up to the
# rows and the reach given, in um, unless their setup slack is under the
# room, in ns. Other clock cells stay, but one of the wide current, in uA,
# such as a trunk buffer, moves within the wide rows and reach off a rail
# whose estimate is over the wide budget, in mV: each such move changes the
# tree. A place's present drop is read over the window, in um along its
# rails.
export SUPPLY_SPREAD = routed
export SUPPLY_RAIL_BUDGET = 1.0
export SUPPLY_POWER_VOLTS = 1.2
export SUPPLY_FLOP_POWER = 3.33
export SUPPLY_LOGIC_POWER = 0.27
export SUPPLY_CLOCK_SCALE = 1.42
export SUPPLY_SPREAD_ROWS = 6
export SUPPLY_SPREAD_REACH = 30
export SUPPLY_SPREAD_WINDOW = 30
export SUPPLY_SPREAD_MOVES = 3000
export SUPPLY_WIDE_CURRENT = 10
export SUPPLY_WIDE_ROWS = 3
export SUPPLY_WIDE_REACH = 100
export SUPPLY_WIDE_BUDGET = 1.5
# The room is half a nanosecond: with the spares in, the routed design's
# setup slack before the tree is balanced left 8,442 cells under 1.0 ns,
# the west column's among them, and the spread then moved too few to hold
# the drop.
export SUPPLY_SLACK_ROOM = 0.5
export SUPPLY_SPREAD_PYTHON = $(or $(PYTHON_EXE),python3)
# An SRAM capture register further than this from its read data pin, in
# um, moves to the pin before the gates are placed and the tree is built
# (flow/cts.tcl, SRAM CAPTURE REGISTERS). The capture registers of release
# 3.0 stood 52 to 74 um from their pins.
export CAPTURE_REACH = 100
# A register output with loads more than the reach (um) away, and under
# the slack (ns) on placement estimates behind the tree, gets a buffer of
# the cell given beside the register for those loads (flow/cts.tcl, LONG
# REGISTER OUTPUTS).
export LONG_OUTPUT_REACH = 200
export LONG_OUTPUT_SLACK = 1.0
export LONG_OUTPUT_BUFFER = sg13g2_buf_8
export SETUP_MARGIN = 0.0
# The layout is closed at 8 ns, where the 125 MHz grade's bar is 0 and the
# 100 MHz grade's +0.512 ns then holds by the 2 ns of period between them.
# The routed repair, which times sign-off's parasitics, aims at 0.15 ns so
# that the rerouting after it can't take a path under 0, and the fill
# allowance below aims further.
export ROUTED_SETUP_MARGIN = 0.15
# Setup repair's price of area against period (runs/release-11.rst).
export REPAIR_AREA_PER_PERIOD = 20
# Before routing, hold is repaired only where it misses by more than 50 ps,
# because the clocks move again when the routed tree is balanced. The
# routed repair times sign-off's parasitics and keeps 30 ps at every end,
# over the 26 ps that the fast corner needs. The ECO keeps an extra 100 ps
# of hold uncertainty at the SRAM clock pins, since it times the router's
# own extraction.
export PLACED_HOLD_MARGIN = -0.05
# Release 1.0 kept 0.289 ns of hold at the slow corner. The routed repair
# keeps 0.30 there with a buffer before the pin, at ends with over 1 ns of
# setup slack.
export SLOW_HOLD_FLOOR = 0.30
export SLOW_HOLD_SETUP_ROOM = 1.0
export SLOW_HOLD_BUFFER = sg13g2_buf_1
# Release 1.0 kept 18.964 ns of setup in shift mode.
export SHIFT_SETUP_FLOOR = 18.97
export SHIFT_SPLIT_BUFFER = sg13g2_buf_2
export HOLD_MARGIN = 0.03
export SRAM_HOLD_UNCERTAINTY = 0.15
export BACKEND_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq* sg13g2_dllrq* sg13g2_decap* sg13g2_fill* \
  sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*

# ROUTING SETTINGS
# Global routing keeps a fifth of Metal2 and under a third of Metal3 for pin
# access. The 20 um channels between the middle row's SRAMs hold no pins and
# carry the nets between band A and band B on Metal2 and Metal4, and a larger
# Metal2 share left them short of tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.2 Metal3 0.3 Metal4 0.15 Metal5 0.15
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Routed repairs time the extraction that sign-off makes, by OpenROAD's own
# extractor, with the capacitance scaled by 1.12 at the slow corner (max
# RC) and 0.88 at the fast one (min RC), as sign-off scales it.
export RC_EXTRACT_RUN = openroad -threads $(FLOW_THREADS) -no_splash -exit
export RC_CORNER_SCALES = slow 1.12 fast 0.88
# After routing, gates whose earliest clock pin is more than the window
# before the latest pin get clock buffers of about the step's delay each.
# CLOCK_BALANCE_AIM says what a round balances against where a gate ends
# less than half a step past the first round's latest pin: moving, that
# gate's latest pin (so every other gate may get buffers again), or first,
# the first round's latest pin alone. With moving, release-07's base took
# 230 balance buffers in four rounds as the aim went from 2.042 to
# 2.093 ns, where release 1.1 took 51; first is a power attempt
# (runs/release-07.rst, section Attempts).
export CLOCK_BALANCE_ROUNDS = 8
export CLOCK_BALANCE_WINDOW = 0.17
export CLOCK_BALANCE_STEP = 0.08
export CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_AIM = moving
# Cells that drive the tree's sink clusters, its leaves. Empty lets the
# tree builder pick them from the library: for release 1.1 it took mostly
# inverters, for release-07 mostly buffers, which draw more internal power
# for the same load. A list of inverters is a power attempt
# (runs/release-07.rst, section Attempts).
export CTS_LEAF_CELLS =
export ROUTED_REPAIR_ROUNDS = 2
# Setup is repaired once more with the data nets' wire capacitance raised
# by this factor for the metal fill, to this margin (flow/route.tcl, FILL
# ALLOWANCE). 1.0 leaves the step out. On release-08's layout a margin of
# 0.1 ns resized 4 cells and left +0.075 ns with the fill in the estimate
# (trial t14), and 0.25 ns resized 12 and left +0.161 ns (trial t15), with
# sign-off's slacks and power as before.
export FILL_WIRE_SCALE = 1.15
export FILL_SETUP_MARGIN = 0.25
export FILL_ALLOWANCE_PYTHON = $(or $(PYTHON_EXE),python3)
export ANTENNA_CELL = sg13g2_antennanp
# Diodes go in on the global routes where a net's ratio comes within
# ANTENNA_MARGIN percent of the rule, and the rounds on the detailed routes
# and the check that reads as sign-off does then add those that the routed
# wires need. At 30 the global pass put in 744 diodes and the later rounds
# 184 (release-08, 928 in all); at 5 they put in 503 and 146, 649 in all,
# with no pin over the ratio at sign-off and its slacks, clock tree and
# power as before (trial t17, runs/release-10.rst).
export ANTENNA_MARGIN = 5
export ANTENNA_ROUNDS = 3
export ROUTE_ITERATIONS = 64
# The manufacturability rules' pin access length, in um, and the moves in
# sites that a trunk cell reached from further off tries in turn.
export TRUNK_PIN_ACCESS = 1.0
export TRUNK_ACCESS_STEPS = 2 -2 3 -3 4 -4 5 -5
export TRUNK_ACCESS_ROUNDS = 3
export TRUNK_ACCESS_PYTHON = $(or $(PYTHON_EXE),python3)
export TRUNK_ACCESS_LEFS = $(MFG_OUT)/lef/sg13g2_tech.lef $(MFG_OUT)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(MACRO_MASTERS),$(MFG_OUT)/lef/$(master).lef)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# VIEWS
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
export CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/gds/$(master).gds)
export LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

BACKEND_SETTINGS = CORE_PERIOD=$(CORE_PERIOD) $(CORE_CLOCK_PORT) $(CONSTANT_PORTS) $(CLOCK_TRUNK_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(MACRO_OFFSET_AIM) $(MACRO_CLOCK_DERATE) $(MACRO_OFFSET_TOLERANCE) $(MACRO_BALANCE_STEP) $(MACRO_BALANCE_SIZES) $(MACRO_LOAD_SIZES) \
  $(REPAIR_AREA_PER_PERIOD) $(CAPTURE_REACH) $(LONG_OUTPUT_REACH) $(LONG_OUTPUT_SLACK) $(LONG_OUTPUT_BUFFER) \
  $(CLOCK_GATE_SPAN) $(CLOCK_GATE_MIN_PINS) $(TRUNK_GATE_COLUMN) $(TRUNK_GATE_ROWS) $(TRUNK_GATE_SHIFT) $(TRUNK_BUFFER_PADDING) $(TRUNK_BUFFER_SMALL) $(TRUNK_BUFFER_MIN) \
  $(SETUP_MARGIN) $(ROUTED_SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_UNCERTAINTY) $(BACKEND_DONT_USE) $(ROUTING_ADJUSTMENTS) \
  $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS) $(ROUTE_ITERATIONS) $(FILL_CELLS) \
  $(TRUNK_PIN_ACCESS) $(TRUNK_ACCESS_STEPS) $(TRUNK_ACCESS_ROUNDS) \
  $(RC_EXTRACT_RUN) $(RC_CORNER_SCALES) $(CLOCK_BALANCE_ROUNDS) $(CLOCK_BALANCE_WINDOW) $(CLOCK_BALANCE_STEP) \
  $(CLOCK_BALANCE_BUFFER) $(CLOCK_BALANCE_AIM) $(CTS_LEAF_CELLS) $(ROUTED_REPAIR_ROUNDS) $(PLACED_HOLD_MARGIN) $(SLOW_HOLD_FLOOR) \
  $(SLOW_HOLD_SETUP_ROOM) $(SLOW_HOLD_BUFFER) $(SHIFT_SETUP_FLOOR) $(SHIFT_SPLIT_BUFFER) \
  $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(FILL_WIRE_SCALE) $(FILL_SETUP_MARGIN) \
  $(SUPPLY_SPREAD) $(SUPPLY_RAIL_BUDGET) $(SUPPLY_POWER_VOLTS) $(SUPPLY_FLOP_POWER) $(SUPPLY_LOGIC_POWER) $(SUPPLY_CLOCK_SCALE) \
  $(SUPPLY_SPREAD_ROWS) $(SUPPLY_SPREAD_REACH) $(SUPPLY_SPREAD_WINDOW) $(SUPPLY_SPREAD_MOVES) \
  $(SUPPLY_WIDE_CURRENT) $(SUPPLY_WIDE_ROWS) $(SUPPLY_WIDE_REACH) $(SUPPLY_WIDE_BUDGET) $(SUPPLY_SLACK_ROOM)

BACKEND_RUN = FUNC_SDC=$(FUNC_SDC) $(ROUTER_RUN)
BACKEND_SCRIPTS = flow/common.tcl flow/backend.mk tools/backend.mk $(BACKEND_TOOL_PROCS) $(MACRO_OFFSETS)

# CLOCK TREE
CTS_DIR = $(FLOW_BUILD)/cts

export SCAN_CHAINS_FILE = $(PLACE_DIR)/chains.txt

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb $(SCAN_CHAINS_FILE) $(FLOW_BUILD)/mfg.sha $(FUNC_SDC) $(SHIFT_SDC) \
    flow/cts.tcl $(BACKEND_SCRIPTS) FORCE
	$(call hash_inputs,$(BACKEND_SETTINGS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(PLACE_DIR)/place.odb $(BACKEND_RUN) $(@D)/cts.log flow/cts.tcl > /dev/null
	@cat $(@D)/timing_summary.txt

cts: $(CTS_DIR)/cts.odb

# ROUTING
ROUTE_DIR = $(FLOW_BUILD)/route

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb $(FLOW_BUILD)/mfg.sha $(FUNC_SDC) $(SHIFT_SDC) \
    flow/route.tcl flow/supply_spread.tcl flow/supply_spread.py flow/extract.tcl flow/antenna_check.tcl \
    flow/trunk_access.py flow/fill_allowance.py mfg/check_rules.py $(BACKEND_SCRIPTS) FORCE
	$(call hash_inputs,$(BACKEND_SETTINGS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(CTS_DIR)/cts.odb $(BACKEND_RUN) $(@D)/route.log flow/route.tcl > /dev/null
	@cat $(@D)/route_summary.txt

route: $(ROUTE_DIR)/route.odb

# FILL AND FINAL VIEWS
# The final DEF is what sign-off and the manufacturability check read.
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb $(FLOW_BUILD)/mfg.sha $(FUNC_SDC) $(SHIFT_SDC) \
    flow/finish.tcl $(BACKEND_SCRIPTS) FORCE
	$(call hash_inputs,$(BACKEND_SETTINGS))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(ROUTE_DIR)/route.odb $(BACKEND_RUN) $(@D)/finish.log flow/finish.tcl > /dev/null
	@cat $(@D)/final_summary.txt

final: $(FINAL_DEF)

# GDS
# The kit's cell and SRAM layouts are read where they are installed. The
# block's own fill goes into the merged GDS alone. Metal5 takes drawn strips
# midway between the reserved tracks, and the other layers take the kit's
# filler. On Metal2 to Metal5 the fill stands 0.6 um from the block's wires,
# over the kit's 0.42 um, because sign-off extracts the database without it.
FILL_WIRE_SPACING = 0.6

define stream_gds
$(KLAYOUT_PYTHON) flow/gds.py --def $(1) --top $(DESIGN_TOP) \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
  --gds $(CELL_GDS) $(addprefix --gds ,$(MACRO_GDS)) --layer-map $(LAYER_MAP) \
  --fill $(addprefix --macro ,$(MACRO_MASTERS)) --mfg-rules $(MFG_TCL_DIR)/rules.json \
  --reserved-offset $(M5_RESERVED_OFFSET) --wire-spacing $(FILL_WIRE_SPACING) --threads $(FLOW_THREADS) \
  --fill-report $(dir $(2))fill.json --output $(2) > $(dir $(2))gds.log
@tail -13 $(dir $(2))gds.log
endef

$(FINAL_DIR)/gds.sha: $(FINAL_DEF) $(FLOW_BUILD)/mfg.sha flow/gds.py flow/fill.py flow/backend.mk FORCE
	$(call hash_inputs,$(M5_RESERVED_OFFSET) $(FILL_WIRE_SPACING))

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/gds.sha
	$(call stream_gds,$(FINAL_DEF),$@)

gds: $(FINAL_DIR)/$(DESIGN_TOP).gds

# CELLS BY CAUSE
# Cells of each stage's database, counted under the step that put them in.
cell-causes: $(FINAL_DEF)
	$(PYTHON) flow/cell_causes.py synth=$(SYNTH_NETLIST) global=$(PLACE_DIR)/global.def \
	  place=$(PLACE_DIR)/place.def cts=$(CTS_DIR)/cts.def route=$(ROUTE_DIR)/route.def \
	  final=$(FINAL_DEF) --lef $(CELL_LEF) | tee $(FINAL_DIR)/cell_causes.txt

# PICTURE
# PICTURE_OUTPUT=doc/layout.png renews the README's picture, and
# PICTURE_DEF=build/flow/eco/final/pce_top.def draws a metal change.
# The spare clusters are drawn as red squares.
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_OUTPUT ?= $(FINAL_DIR)/layout.png

picture: $(PICTURE_DEF)
	$(KLAYOUT_PYTHON) flow/picture.py --skip-cells sg13g2_fill --def $(PICTURE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --mark 'spare_(c[0-9]+)_' --output $(PICTURE_OUTPUT)

# ECO
# The metal-only change works on the base's final database. The nets that it
# needs are found by function in the base netlist, the spares by kind and
# place, and only the nets whose pins change are routed again. Its result is
# finished and streamed like the base.
ECO_DIR = $(FLOW_BUILD)/eco
ECO_INPUT = $(FINAL_DIR)/$(DESIGN_TOP).odb
ECO_FINAL_DEF = $(ECO_DIR)/final/$(DESIGN_TOP).def

$(ECO_DIR)/inputs.sha: $(FINAL_DEF) $(FLOW_BUILD)/mfg.sha $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/eco_points.py \
    $(wildcard eco/change.tcl eco/points.py) $(BACKEND_SCRIPTS) FORCE
	@test -f eco/change.tcl -a -f eco/points.py || { echo "eco/ holds no metal change (change.tcl and points.py)"; exit 1; }
	$(call hash_inputs,$(BACKEND_SETTINGS))

# The router may move a neighbouring net to fit a new wire. A try that moved
# one is dropped, and the change is made again with the spares of the first
# try passed over, first one at a time and then together.
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	$(PYTHON) flow/eco_points.py --points eco/points.py $(FINAL_DIR)/$(DESIGN_TOP).v $(CELL_LIB_SLOW) $(@D)/eco_points.tcl
	@skips="none"; first=""; for try in 1 2 3 4; do \
	  skip=$$(echo $$skips | cut -d, -f$$try | sed 's/^none$$//'); \
	  echo "eco: try $$try, spares passed over: $${skip:-none}"; \
	  STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_INPUT) ECO_POINTS_TCL=$(@D)/eco_points.tcl ECO_CHANGE_TCL=eco/change.tcl \
	  ECO_SKIP_SPARES="$$skip" \
	    $(BACKEND_RUN) $(@D)/eco.log flow/eco.tcl > /dev/null || exit 1; \
	  grep '^eco:' $(@D)/eco.log; \
	  if [ ! -s $(@D)/eco_moved_nets.txt ]; then exit 0; fi; \
	  if [ $$try = 1 ]; then \
	    first=$$(awk '{print $$1}' $(@D)/eco_spares.txt | tr '\n' ' '); \
	    skips="none,$$(echo $$first | sed 's/ /,/g'),$$first"; \
	  fi; \
	done; echo "eco: the router moved other nets in every try"; exit 1

$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/eco.odb flow/finish.tcl $(BACKEND_SCRIPTS) FORCE
	$(call hash_inputs,$(BACKEND_SETTINGS))

$(ECO_FINAL_DEF): $(ECO_DIR)/final/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_DIR)/eco.odb $(BACKEND_RUN) $(@D)/finish.log flow/finish.tcl > /dev/null
	@cat $(@D)/final_summary.txt

$(ECO_DIR)/final/gds.sha: $(ECO_FINAL_DEF) $(FLOW_BUILD)/mfg.sha flow/gds.py flow/fill.py flow/backend.mk FORCE
	$(call hash_inputs,$(M5_RESERVED_OFFSET) $(FILL_WIRE_SPACING))

$(ECO_DIR)/final/$(DESIGN_TOP).gds: $(ECO_DIR)/final/gds.sha
	$(call stream_gds,$(ECO_FINAL_DEF),$@)

eco: $(ECO_DIR)/final/$(DESIGN_TOP).gds
