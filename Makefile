.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
include flow/handoff.mk
include flow/fill_timing.mk
include scripts/gds_compare.mk
include mfg/mfg.mk
include model/model.mk
include scripts/checks.mk
include tools/sim.mk

SIGNOFF_CONFIG = signoff/pce.toml
SIGNOFF_125_CONFIG = signoff/pce-125.toml
ECO_SIGNOFF_CONFIG = signoff/pce-eco.toml

.PHONY: help ci signoff-fast-125 eco-none spare-check signoff signoff-base signoff-125 signoff-eco signoff-fast signoff-early \
  signoff-density signoff-density-base signoff-density-eco own-checks own-checks-eco gds-checks release release-base \
  release-125 release-eco fill-timing-grades

help:
	@echo "make ci          the landing checks (bench, flow through placement, equivalence, early sign-off)"
	@echo "make bench       every testbench run in the simulator"
	@echo "make place       the layout flow through scan stitching"
	@echo "make gds         the layout flow through the merged GDS"
	@echo "make eco         the metal-only change in eco/ on the final database, and its reference"
	@echo "make handoff     GDS, abstract, timing models, netlists, parasitics, pin order, and SDC of both grades"
	@echo "make signoff     the whole sign-off from a clean build, at 100 and 125 MHz"
	@echo "make release     make signoff, the release bars of both grades, and the fill estimate at both periods"
	@echo "make signoff-density  the kit's density rules on both merged GDS files (after make signoff)"
	@echo "make fill-timing the final database timed with its fill at CORE_PERIOD (an estimate)"
	@echo "make model       the protocol and pipeline models (needs rumur)"
	@echo "make macro-offsets  the SRAM clock offset table from the kit's views"

# LANDING CHECKS
signoff-fast:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# The 125 MHz grade: its limits against the lock, its design description,
# and the bench at 8 ns.
signoff-fast-125:
	signoff run $(SIGNOFF_125_CONFIG) --only lock,design,bench --out build/signoff/pce-125-ci

signoff-early: $(PLACE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def

ci: signoff-fast signoff-fast-125 model-test mfg-test macro-offsets-check macro-offsets-check-test flow-ci signoff-early \
  clock-limits-test power-groups-test power-units-test power-bench-mutant equiv-capture bench-phase \
  $(if $(ECO_ACTIVE),eco-ci,eco-none)

eco-none:
	@echo "eco/ holds no metal change: the ECO configuration and its CI step stand down"

# SIGN-OFF
# Rebuilds the block from an empty build folder to GDS, runs the sign-off
# command at both speed grades (signoff/pce.toml at 100 MHz,
# signoff/pce-125.toml at 125 MHz, on the same build) beside the density
# variant, and then builds the hand-off views beside the project's own
# checks. Where eco/ holds a metal change, the change is built on the base,
# the views come from it, and the change gets the same sign-off and checks
# beside the base.
# The two grades' runs take 12 of the machine's 15 cores and the density
# variant 4. The hand-off and the own checks run 4 threads each.
SIGNOFF_CORES ?= 6
ECO_SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
BASE_OUT = build/signoff/pce
BASE_125_OUT = build/signoff/pce-125
ECO_OUT = build/signoff/pce-eco

signoff:
	rm -rf $(FLOW_BUILD) build/eco build/signoff build/checks build/checks-eco build/handoff
	$(MAKE) gds
ifeq ($(ECO_ACTIVE),yes)
	$(MAKE) eco eco-synth
	$(MAKE) handoff
	$(MAKE) eco-paths
	$(MAKE) -j 2 --output-sync=target signoff-base signoff-eco
	$(MAKE) -j 3 --output-sync=target signoff-125 signoff-density-base signoff-density-eco
	$(MAKE) -j 3 --output-sync=target own-checks own-checks-eco gds-checks
else
	$(MAKE) -j 3 --output-sync=target signoff-base signoff-125 signoff-density-base
	$(MAKE) -j 3 --output-sync=target handoff own-checks gds-checks
endif

# The base and changed GDS compared, then the comparison on a copy of the
# changed GDS with one spare moved by a site. With no change, the base's
# GDS takes the comparison's own test alone.
gds-checks:
ifeq ($(ECO_ACTIVE),yes)
	$(MAKE) gds-base-compare
	$(MAKE) gds-base-compare-test GDS=$(ECO_FINAL)/$(DESIGN_TOP).gds
else
	$(MAKE) gds-base-compare-test GDS=$(FINAL_DIR)/$(DESIGN_TOP).gds
endif

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BASE_OUT)

signoff-125:
	signoff run $(SIGNOFF_125_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BASE_125_OUT)

signoff-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_OUT)

# DENSITY
# The kit's density rules on each merged GDS, as the variants pce-density
# and pce-eco-density. Their only listed item is the chip's TopMetal2
# (signoff/pending); any other rule that fails ends the run in SIGNOFF
# FAIL, and make with it.
DENSITY_OUT = build/signoff/pce-density
ECO_DENSITY_OUT = build/signoff/pce-eco-density

signoff-density: signoff-density-base signoff-density-eco

signoff-density-base:
	signoff run $(SIGNOFF_CONFIG) -D decks=-density --only drc -j $(ECO_SIGNOFF_CORES) --out $(DENSITY_OUT)

signoff-density-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -D decks=-density --only drc -j $(ECO_SIGNOFF_CORES) --out $(ECO_DENSITY_OUT)

# RELEASE
# The release bars are judged on the builds that make signoff has just
# passed, so nothing is rebuilt in between. Both grades' bars run side by
# side, each in a folder of its own, so that the sign-off reports stay. The
# fill timing estimate then times the base's final database with its fill
# at each grade's period, against that grade's sign-off report, in a folder
# of its own (build/flow/fill_timing and build/flow/fill_timing_125).
RELEASE_OUT = build/signoff/pce-release
RELEASE_125_OUT = build/signoff/pce-125-release
ECO_RELEASE_OUT = build/signoff/pce-eco-release

release:
	$(MAKE) signoff
	$(MAKE) -j 3 --output-sync=target release-base release-125 $(if $(ECO_ACTIVE),release-eco)
	$(MAKE) -j 2 --output-sync=target fill-timing-grades

release-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(RELEASE_OUT)

release-125:
	signoff run $(SIGNOFF_125_CONFIG) -j $(SIGNOFF_CORES) --release --out $(RELEASE_125_OUT)

FILL_TIMING_GRADE_TARGETS = $(addprefix fill-timing-,$(GRADES))

fill-timing-grades: $(FILL_TIMING_GRADE_TARGETS)

.PHONY: $(FILL_TIMING_GRADE_TARGETS)
$(FILL_TIMING_GRADE_TARGETS): fill-timing-%:
	$(MAKE) fill-timing CORE_PERIOD=$(GRADE_PERIOD_$*) FILL_TIMING_SIGNOFF=build/signoff/$*/report.json

release-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_CORES) --release --out $(ECO_RELEASE_OUT)

own-checks:
	$(MAKE) spare-check
	$(MAKE) mfg-check
	$(MAKE) reset-xcheck
	$(MAKE) scan-shift
	$(MAKE) clock-report CLOCK_REQUIRED_STAGE=route

# The spares of the routed base held to their plan.
spare-check:
	@mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py --spares-only --spare-plan $(PLACE_DIR)/spare_plan.json \
	  $(FINAL_DEF) | tee build/checks/spares.txt

# The same checks on the change's database, each in a folder of its own,
# with the floorplan check holding the spares to their plan as routed.
ECO_FINAL = $(ECO_DIR)/final

own-checks-eco:
	@mkdir -p build/checks-eco
	$(PYTHON) scripts/check_floorplan.py --spares-only --spare-plan $(PLACE_DIR)/spare_plan.json \
	  --used-spares $(ECO_DIR)/eco_spares.txt $(ECO_FINAL)/$(DESIGN_TOP).def | tee build/checks-eco/spares.txt
	$(MAKE) mfg-check MFG_DEF=$(ECO_FINAL)/$(DESIGN_TOP).def MFG_GDS=$(ECO_FINAL)/$(DESIGN_TOP).gds \
	  MFG_REPORTS=build/checks-eco/mfg MFG_OUT=build/checks-eco/kit
	$(MAKE) reset-xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v CHECKS_BUILD=build/checks-eco
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v CHECKS_BUILD=build/checks-eco
	$(MAKE) clock-report CLOCK_REQUIRED_STAGE=route CLOCK_DB=$(ECO_FINAL)/$(DESIGN_TOP).odb \
	  SIGNOFF_OUT=$(ECO_OUT) CHECKS_BUILD=build/checks-eco
