SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_BUILD ?= build/flow
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1

include flow/config/design.mk flow/config/synth.mk flow/config/floorplan.mk \
  flow/config/pins.mk flow/config/grid.mk flow/config/place.mk flow/config/scan.mk \
  flow/config/timing.mk flow/config/repair.mk flow/config/macro_clock.mk
include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan pins scan grid place timing path-groups equiv flow-check flow-check-test flow-check-spare-test flow-ci flow-ci-test \
  placement-check-case ir feed-points feed-points-check feed-points-check-test \
  macro-offsets macro-offsets-check macro-offsets-check-test band-check band-check-test sdc-period-test FORCE

# INPUT HASHES
# A stage reruns when the content of its inputs changes, not their dates.
# Each hash file is rewritten only when the sum differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# MANUFACTURABILITY RULES
# The rule scripts write the reserved Metal5 tracks, the padding list and the
# grid limits into the run-time copy of the kit, and the stages read them.
# Each build folder keeps its own copy, so that builds side by side never
# share one.
MFG_OUT ?= $(FLOW_BUILD)/kit
export MFG_TCL_DIR = $(MFG_OUT)/mfg

$(FLOW_BUILD)/mfg.sha: FORCE
	@$(MAKE) --no-print-directory -f mfg/mfg.mk mfg-apply MFG_OUT=$(MFG_OUT) > /dev/null
	@mkdir -p $(@D)
	@sha256sum $(MFG_TCL_DIR)/*.tcl $(MFG_TCL_DIR)/rules.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "manufacturability rules changed"; fi

# CONSTRAINTS
FUNC_SDC = constraints/func.sdc

# The functional constraints must stop without a period and on one that
# is not a grade's 8 or 10 ns, and pass the guard at 8 ns. The guard comes
# before any timer command, so tclsh reads it alone.
sdc-period-test:
	@mkdir -p $(FLOW_BUILD)
	@env -u CORE_PERIOD tclsh $(FUNC_SDC) > $(FLOW_BUILD)/sdc_period_unset.log 2>&1 \
	  && { echo "the constraints read without a period"; exit 1; } \
	  || grep -q "CORE_PERIOD (core_clk period in ns) is not set" $(FLOW_BUILD)/sdc_period_unset.log
	@CORE_PERIOD=125 tclsh $(FUNC_SDC) > $(FLOW_BUILD)/sdc_period_125.log 2>&1 \
	  && { echo "the constraints read at 125"; exit 1; } \
	  || grep -q "not a speed grade's 8 or 10" $(FLOW_BUILD)/sdc_period_125.log
	@CORE_PERIOD=8 tclsh $(FUNC_SDC) > $(FLOW_BUILD)/sdc_period_8.log 2>&1; \
	  ! grep -q "CORE_PERIOD" $(FLOW_BUILD)/sdc_period_8.log \
	  || { echo "the guard stopped the constraints at 8 ns"; exit 1; }
	@echo "missing period and a period of 125 caught; 8 ns passes the guard"

# SYNTHESIS
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl flow/netlist_report.py \
    flow/config/design.mk flow/config/synth.mk FORCE
	$(call hash_inputs,$(SYNTH_PARAMETERS) CORE_PERIOD=$(CORE_PERIOD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(RTL_SOURCES)" \
	  SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/netlist_report.py $@ > $(SYNTH_DIR)/cells.rpt
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) $(FLOW_BUILD)/mfg.sha flow/floorplan.py flow/design_data.py flow/floorplan.tcl \
    flow/common.tcl flow/config/design.mk flow/config/floorplan.mk FORCE
	$(call hash_inputs)

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(PYTHON) flow/floorplan.py $(SYNTH_NETLIST) $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT=$(SYNTH_NETLIST) $(ROUTER_RUN) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

# BAND CHECK
# Each band of the scan netlist stays within BAND_UTILIZATION of its area,
# and the check must fail on a derivation with band B at 0.503.
band-check: $(FLOORPLAN_DIR)/floorplan.odb
	$(PYTHON) scripts/band_check.py $(FLOORPLAN_DIR)/derivation.txt --limit $(BAND_UTILIZATION)

band-check-test: $(FLOORPLAN_DIR)/floorplan.odb
	@sed -f tests/cases/band_over.sed $(FLOORPLAN_DIR)/derivation.txt > $(FLOW_BUILD)/band_over.txt
	@if $(PYTHON) scripts/band_check.py $(FLOW_BUILD)/band_over.txt --limit $(BAND_UTILIZATION) \
	    > $(FLOW_BUILD)/band_over.log; then \
	  echo "the band check passed tests/cases/band_over.sed"; exit 1; \
	else grep OVER $(FLOW_BUILD)/band_over.log; echo "full band caught"; fi

# PINS
PINS_DIR = $(FLOW_BUILD)/pins

$(PINS_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb flow/pins.py flow/design_data.py flow/pins.tcl $(PIN_PLACES) \
    flow/common.tcl flow/config/pins.mk flow/config/grid.mk FORCE
	$(call hash_inputs)

$(PINS_DIR)/pins.odb: $(PINS_DIR)/inputs.sha
	$(PYTHON) flow/pins.py $(SYNTH_NETLIST) $(FLOORPLAN_DIR)/floorplan.json $(@D)/pin_places.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$(FLOORPLAN_DIR)/floorplan.odb $(ROUTER_RUN) $(@D)/pins.log flow/pins.tcl > /dev/null

pins: $(PINS_DIR)/pins.odb

# SCAN SWAP
# On this kit the swap must come before the power grid.
SCAN_DIR = $(FLOW_BUILD)/scan

$(SCAN_DIR)/inputs.sha: $(PINS_DIR)/pins.odb flow/scan_swap.tcl flow/common.tcl flow/config/scan.mk FORCE
	$(call hash_inputs)

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(PINS_DIR)/pins.odb $(ROUTER_RUN) $(@D)/scan.log flow/scan_swap.tcl > /dev/null
	@grep '^scan swap' $(@D)/scan.log

scan: $(SCAN_DIR)/scan.odb

# POWER GRID
GRID_DIR = $(FLOW_BUILD)/grid

$(GRID_DIR)/inputs.sha: $(SCAN_DIR)/scan.odb $(FLOW_BUILD)/mfg.sha flow/grid.tcl flow/common.tcl flow/config/grid.mk \
    flow/config/floorplan.mk FORCE
	$(call hash_inputs)

$(GRID_DIR)/grid.odb: $(GRID_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(SCAN_DIR)/scan.odb $(ROUTER_RUN) $(@D)/grid.log flow/grid.tcl > /dev/null

grid: $(GRID_DIR)/grid.odb

# PLACEMENT AND SCAN STITCHING
# Chains are stitched by location after global placement.
PLACE_DIR = $(FLOW_BUILD)/place

$(PLACE_DIR)/inputs.sha: $(GRID_DIR)/grid.odb $(FLOW_BUILD)/mfg.sha $(FUNC_SDC) flow/place.tcl flow/stitch.tcl flow/scan_chains.py \
    flow/spare_plan.py flow/design_data.py flow/common.tcl flow/config/floorplan.mk flow/config/place.mk flow/config/scan.mk \
    flow/config/repair.mk FORCE
	$(call hash_inputs,CORE_PERIOD=$(CORE_PERIOD))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(GRID_DIR)/grid.odb FUNC_SDC=$(FUNC_SDC) \
	  $(ROUTER_RUN) $(@D)/global.log flow/place.tcl > /dev/null
	$(PYTHON) flow/scan_chains.py $(@D)/scan_cells.txt $(@D)/chains.txt
	$(PYTHON) flow/spare_plan.py $(FLOORPLAN_DIR)/floorplan.json $(@D)/spare_plan.json $(@D)/spare_plan.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/global.odb FUNC_SDC=$(FUNC_SDC) SPARE_PLAN_TCL=$(@D)/spare_plan.tcl \
	  $(ROUTER_RUN) $(@D)/stitch.log flow/stitch.tcl > /dev/null
	@grep '^stitch' $(@D)/stitch.log

place: $(PLACE_DIR)/place.odb

# PLACED TIMING
$(PLACE_DIR)/timing.sha: $(PLACE_DIR)/place.odb $(FUNC_SDC) flow/timing.tcl flow/common.tcl \
    flow/config/timing.mk FORCE
	$(call hash_inputs,CORE_PERIOD=$(CORE_PERIOD))

$(PLACE_DIR)/timing_summary.txt: $(PLACE_DIR)/timing.sha
	STAGE_DIR=$(@D) STAGE_INPUT=$(PLACE_DIR)/place.odb FUNC_SDC=$(FUNC_SDC) \
	  $(ROUTER_RUN) $(@D)/timing.log flow/timing.tcl > /dev/null
	@cat $@

timing: $(PLACE_DIR)/timing_summary.txt

# PATH GROUPS
# The worst path to every endpoint under GROUPS_SLACK on a stage's
# database, at the slow corner with the constraints' derates and
# uncertainty, sorted into the groups of scripts/path_groups.py.
GROUPS_STAGE ?= place
GROUPS_DB ?= $(FLOW_BUILD)/$(GROUPS_STAGE)/$(GROUPS_STAGE).odb
GROUPS_SLACK ?= 0.0
GROUPS_GLOBAL ?= 0
GROUPS_SPEF ?=
GROUPS_DIR = $(FLOW_BUILD)/groups

path-groups:
	@mkdir -p $(GROUPS_DIR)
	GROUPS_DB=$(GROUPS_DB) GROUPS_TREE=$(if $(filter place,$(GROUPS_STAGE)),0,1) GROUPS_GLOBAL=$(GROUPS_GLOBAL) GROUPS_SPEF=$(GROUPS_SPEF) \
	  GROUPS_SLACK=$(GROUPS_SLACK) GROUPS_OUT=$(GROUPS_DIR)/$(GROUPS_STAGE)$(GROUPS_SUFFIX).tsv FUNC_SDC=$(FUNC_SDC) \
	  $(ROUTER_RUN) $(GROUPS_DIR)/$(GROUPS_STAGE)$(GROUPS_SUFFIX).log scripts/path_groups.tcl > /dev/null
	$(PYTHON) scripts/path_groups.py $(GROUPS_DIR)/$(GROUPS_STAGE)$(GROUPS_SUFFIX).tsv | tee $(GROUPS_DIR)/$(GROUPS_STAGE)$(GROUPS_SUFFIX).txt

# FLOORPLAN AND SCAN CHECK
flow-check: $(PLACE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --spare-plan $(PLACE_DIR)/spare_plan.json $(PLACE_DIR)/place.def \
	  | tee $(PLACE_DIR)/check_floorplan.txt

# The check must pass on the kept floorplan and fail on the same floorplan
# with one macro flipped.
flow-check-test:
	$(PYTHON) scripts/check_floorplan.py --floorplan-only tests/cases/floorplan_good.def
	@if $(PYTHON) scripts/check_floorplan.py --floorplan-only tests/cases/floorplan_flipped_macro.def \
	    > $(FLOW_BUILD)/check_flipped.txt; then \
	  echo "the check passed a flipped macro"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/check_flipped.txt; echo "flipped macro caught"; fi


# EQUIVALENCE
# The stitched netlist against the RTL, with the scan outputs taken off both.
EQUIV_DIR = $(FLOW_BUILD)/equiv

equiv: $(PLACE_DIR)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call REFERENCE_RUN,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1
	$(PYTHON) flow/remove_ports.py $(PLACE_DIR)/$(DESIGN_TOP).v $(EQUIV_DIR)/in/netlist.v $(SCAN_OUT_PORT)
	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_JOB,$(EQUIV_DIR)/job.yaml)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml


# CI CHECKS
# The placed design must have every endpoint constrained, no constraint that
# matches nothing, fixed macros and every supply pin on the grid.
define placement_checks
	STAGE_DIR=$(PLACE_DIR) STAGE_INPUT=$(PLACE_DIR)/place.odb FUNC_SDC=$(1) CHECK_REPORT=$(2).rpt \
	  $(ROUTER_RUN) $(2).log flow/checks.tcl > /dev/null || { cat $(2).rpt; exit 1; }
	@if grep -E '$(CONSTRAINT_MISS_PATTERN)' $(2).log; then \
	  echo "constraints that match nothing"; exit 1; fi
	@cat $(2).rpt
endef

$(PLACE_DIR)/checks.ok: $(PLACE_DIR)/place.odb $(FUNC_SDC) flow/checks.tcl
	$(call placement_checks,$(FUNC_SDC),$(PLACE_DIR)/checks)
	@touch $@

# The spare checks must each fail on the placed design with one spare
# moved away, unfixed, missing, driving a net, off its tie, or with two
# clusters gone.
SPARE_CASES = far:within unfixed:fixed missing:clusters driving:drives untied:input cluster_gone:register

flow-check-spare-test: $(PLACE_DIR)/place.odb
	@for entry in $(SPARE_CASES); do \
	  case=$${entry%%:*}; line=$${entry#*:}; \
	  sed -f tests/cases/spare_$$case.sed $(PLACE_DIR)/place.def > $(FLOW_BUILD)/spare_$$case.def; \
	  if $(PYTHON) scripts/check_floorplan.py --spare-plan $(PLACE_DIR)/spare_plan.json $(FLOW_BUILD)/spare_$$case.def \
	      > $(FLOW_BUILD)/spare_$$case.txt; then \
	    echo "the check passed tests/cases/spare_$$case.sed"; exit 1; \
	  fi; \
	  grep "^FAIL .*$$line" $(FLOW_BUILD)/spare_$$case.txt || { echo "tests/cases/spare_$$case.sed failed elsewhere"; exit 1; }; \
	  rm -f $(FLOW_BUILD)/spare_$$case.def; \
	done; echo "spare cases caught"

flow-ci: $(PLACE_DIR)/timing_summary.txt $(PLACE_DIR)/checks.ok flow-check flow-check-test flow-check-spare-test equiv flow-ci-test \
  band-check band-check-test sdc-period-test \
  feed-points-check feed-points-check-test

# Each CI check must fail once on a bad input: constraints without port
# delays, a constraint that names a missing port, and a netlist with one
# gate changed.
flow-ci-test: $(PLACE_DIR)/place.odb equiv
	@for case in unconstrained unmatched; do \
	  if $(MAKE) --no-print-directory -f flow/flow.mk CHECK_CASE=$$case placement-check-case \
	      > $(FLOW_BUILD)/ci_test_$$case.txt 2>&1; then \
	    echo "the checks passed tests/cases/sdc_$$case.sdc"; exit 1; \
	  else echo "tests/cases/sdc_$$case.sdc caught"; fi; \
	done
	@sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(EQUIV_DIR)/in/netlist.v > $(FLOW_BUILD)/changed_netlist.v
	@if $(MAKE) --no-print-directory -f flow/flow.mk EQUIV_NETLIST=$(FLOW_BUILD)/changed_netlist.v \
	    EQUIV_DIR=$(FLOW_BUILD)/equiv-test equiv > $(FLOW_BUILD)/ci_test_equiv.txt 2>&1; then \
	  echo "the equivalence check passed a changed gate"; exit 1; \
	else echo "changed gate caught"; fi

placement-check-case:
	$(call placement_checks,tests/cases/sdc_$(CHECK_CASE).sdc,$(FLOW_BUILD)/ci_test_$(CHECK_CASE))


# STATIC DROP ESTIMATE
IR_DIR = $(FLOW_BUILD)/ir

ir: $(PLACE_DIR)/place.odb
	@mkdir -p $(IR_DIR)
	STAGE_DIR=$(IR_DIR) STAGE_INPUT=$(PLACE_DIR)/place.odb FUNC_SDC=$(FUNC_SDC) \
	  $(ROUTER_RUN) $(IR_DIR)/ir.log flow/ir.tcl > /dev/null
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(IR_DIR)/ir.log

# FEED POINTS
# Sign-off's feed points are generated from the grid. feed-points writes them
# into the configuration, and feed-points-check fails where the committed
# table differs from what the grid gives.
FEED_POINTS_CONFIG ?= signoff/block.toml
FEED_POINTS_RUN = $(PYTHON) flow/feed_points.py --def $(GRID_DIR)/grid.def --pitch $(IR_SOURCE_PITCH) \
  --offset $(IR_SOURCE_OFFSET) --supplies $(POWER_NET) $(GROUND_NET)

feed-points: $(GRID_DIR)/grid.odb
	$(FEED_POINTS_RUN) --write $(FEED_POINTS_CONFIG)

feed-points-check: $(GRID_DIR)/grid.odb
	$(FEED_POINTS_RUN) --check $(FEED_POINTS_CONFIG)

# The check must fail on a copy of the table with one point moved.
feed-points-check-test: $(GRID_DIR)/grid.odb
	@sed '0,/\["TopMetal1", \([0-9.]*\), 100.0\]/s//["TopMetal1", \1, 300.0]/' $(FEED_POINTS_CONFIG) \
	  > $(FLOW_BUILD)/feed_points_moved.toml
	@if $(FEED_POINTS_RUN) --check $(FLOW_BUILD)/feed_points_moved.toml > $(FLOW_BUILD)/feed_points_test.txt; then \
	  echo "the check passed a moved feed point"; exit 1; \
	else cat $(FLOW_BUILD)/feed_points_test.txt; echo "moved feed point caught"; fi

# MACRO CLOCK OFFSETS
# The design offset of every SRAM clock pin, from the kit's slow-corner
# views and flow/config/macro_clock.mk. macro-offsets writes the table, and
# macro-offsets-check fails where the committed table differs from what the
# script gives.
MACRO_OFFSETS = flow/config/macro_offsets.tsv
MACRO_OFFSETS_RUN = $(PYTHON) flow/macro_offsets.py --rtl $(RTL_SOURCES) --top $(DESIGN_TOP) \
  $(addprefix --macro-lib ,$(MACRO_LIBS_SLOW)) --cell-lib $(CELL_LIB_SLOW) --capture-input $(MACRO_CAPTURE_INPUT) \
  --period $(MACRO_CLOCK_PERIOD) --uncertainty $(MACRO_CLOCK_UNCERTAINTY) --derate $(MACRO_CLOCK_DERATE) \
  --insertion $(MACRO_REGISTER_INSERTION) --margin $(MACRO_CLOCK_MARGIN) --step $(MACRO_OFFSET_STEP) \
  --clock-slew $(MACRO_CLOCK_SLEW) --read-load $(MACRO_READ_LOAD) --wire $(MACRO_READ_WIRE) \
  --capture-data-slew $(MACRO_CAPTURE_DATA_SLEW) --capture-clock-slew $(MACRO_CAPTURE_CLOCK_SLEW)
MACRO_OFFSETS_TEST = $(FLOW_BUILD)/macro_offsets_test

macro-offsets:
	$(MACRO_OFFSETS_RUN) --output $(MACRO_OFFSETS)

macro-offsets-check:
	$(MACRO_OFFSETS_RUN) --check $(MACRO_OFFSETS)

# The check must fail on a copy of the table with one offset changed.
macro-offsets-check-test:
	@mkdir -p $(MACRO_OFFSETS_TEST)
	@sed -f tests/cases/macro_offsets_changed.sed $(MACRO_OFFSETS) > $(MACRO_OFFSETS_TEST)/changed.tsv
	@! cmp -s $(MACRO_OFFSETS) $(MACRO_OFFSETS_TEST)/changed.tsv \
	  || { echo "tests/cases/macro_offsets_changed.sed changed nothing"; exit 1; }
	@if $(MACRO_OFFSETS_RUN) --check $(MACRO_OFFSETS_TEST)/changed.tsv > $(MACRO_OFFSETS_TEST)/changed.log; then \
	  echo "the check passed a changed offset"; exit 1; \
	elif ! grep -qx 'MACRO OFFSETS FAIL' $(MACRO_OFFSETS_TEST)/changed.log \
	    || ! grep -q 'differs from what the script gives' $(MACRO_OFFSETS_TEST)/changed.log; then \
	  tail -5 $(MACRO_OFFSETS_TEST)/changed.log; echo "the check failed for another reason"; exit 1; \
	else grep '^[-+][^-+]' $(MACRO_OFFSETS_TEST)/changed.log; echo "changed offset caught"; fi

FORCE:
