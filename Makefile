.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/fill_timing.mk
include mfg/mfg.mk
include model/model.mk
include scripts/checks.mk
include tools/sim.mk

SIGNOFF_CONFIG = signoff/pce.toml

.PHONY: help ci signoff signoff-fast signoff-early signoff-density own-checks release

help:
	@echo "make ci          the landing checks (bench, flow through placement, equivalence, early sign-off)"
	@echo "make bench       every testbench run in the simulator"
	@echo "make place       the layout flow through scan stitching"
	@echo "make gds         the layout flow through the merged GDS"
	@echo "make handoff     GDS, abstract, timing models, netlists, parasitics, SDC and pin order"
	@echo "make signoff     the whole sign-off from a clean build"
	@echo "make release     make signoff, then the sign-off command's release bars"
	@echo "make signoff-density  the kit's density rules on the merged GDS (after make signoff)"
	@echo "make fill-timing the final database timed with its fill (an estimate)"
	@echo "make model       the protocol and pipeline models (needs rumur)"

# LANDING CHECKS
signoff-fast:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

signoff-early: $(PLACE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def

ci: signoff-fast model-test mfg-test flow-ci signoff-early clock-limits-test power-groups-test

# SIGN-OFF
# Rebuilds the block from an empty build folder to GDS and the hand-off
# views, runs the sign-off command, then the project's own checks on the
# routed database.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(FLOW_BUILD) build/signoff/pce $(DENSITY_OUT) $(RELEASE_OUT)
	$(MAKE) gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-density
	$(MAKE) own-checks

# DENSITY
# The kit's density rules on the same merged GDS, as the variant
# pce-density. Its only listed item is the chip's TopMetal2 (signoff/pending);
# any other rule that fails ends the run in SIGNOFF FAIL, and make with it.
DENSITY_OUT = build/signoff/pce-density

signoff-density:
	signoff run $(SIGNOFF_CONFIG) -D decks=-density --only drc -j $(SIGNOFF_CORES) --out $(DENSITY_OUT)

# RELEASE
# The release bars are judged on the build that make signoff has just
# passed, so nothing is rebuilt in between. They write to a folder of their
# own, so that the sign-off report stays. The fill timing estimate then
# times the final database with its fill.
RELEASE_OUT = build/signoff/pce-release

release:
	$(MAKE) signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(RELEASE_OUT)
	$(MAKE) fill-timing

own-checks:
	$(MAKE) mfg-check
	$(MAKE) reset-xcheck
	$(MAKE) scan-shift
	$(MAKE) clock-report CLOCK_REQUIRED_STAGE=route

