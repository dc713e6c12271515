CHECKS_BUILD ?= build/checks
FLOW_BUILD ?= build/flow
PYTHON ?= python3

ifeq ($(origin KIT_DIR),undefined)
include flow/config/design.mk
endif
ifeq ($(origin ROUTER_RUN),undefined)
include tools/tools.mk
endif
include tools/checks_sim.mk

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist scan-shift clock-report clock-limits-test \
  power-groups power-groups-test power-units power-units-test checks-selftest

# KIT MODELS
CHECK_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/verilog/$(master).v)

# NETLISTS AND DATABASES
# Each check takes the latest that the flow has written, and stops when
# there is none.
LAYOUT_STAGES = final route cts place
LAYOUT_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(FLOW_BUILD)/$(stage)/$(DESIGN_TOP).v)))
XCHECK_NETLIST ?= $(firstword $(LAYOUT_NETLIST) $(wildcard $(FLOW_BUILD)/synth/$(DESIGN_TOP).v))
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
CLOCK_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $(FLOW_BUILD)/route/route.odb \
  $(FLOW_BUILD)/cts/cts.odb $(FLOW_BUILD)/place/place.odb))

# $(call judge,LOG,VERDICT) passes when the run exited 0 and printed VERDICT PASS.
define judge
if [ $$status -eq 0 ] && grep -qx '$(2) PASS' $(1) && ! grep -q '^$(2) FAIL' $(1); then \
  echo "$(2) PASS ($(1))"; \
else \
  { grep -E 'ERROR|FAIL' $(1) || tail -5 $(1); } | head -15; echo "$(2) FAIL ($(1))"; exit 1; \
fi
endef

# $(call expect_failure,LOG,VERDICT) passes when the run failed on its own verdict.
define expect_failure
if [ $$status -ne 0 ] && grep -q '^$(2) FAIL' $(1); then \
  echo "$(2) failed as it must ($(1))"; \
else \
  tail -5 $(1); echo "$(2) did not fail on a bad input ($(1))"; exit 1; \
fi
endef

# FOUR-STATE RESET
# Both resets at their minimum lengths from an unknown start, on the RTL
# and on the latest netlist, from three random pclk phases each.
XCHECK_SEEDS ?= 1 2 3
XCHECK_BENCH = scripts/reset_xcheck_tb.sv

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@for seed in $(XCHECK_SEEDS); do \
	  log=$(CHECKS_BUILD)/xcheck/rtl_$$seed.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(RTL_SOURCES) $(XCHECK_BENCH),pce_reset_xcheck_tb,$$seed,,$$log); \
	  status=$$?; grep '^xcheck:' $$log; $(call judge,$$log,XCHECK); \
	done

reset-xcheck-netlist:
	@test -n "$(XCHECK_NETLIST)" || { echo "reset-xcheck: no netlist under $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@echo "reset-xcheck: $(XCHECK_NETLIST)"
	@for seed in $(XCHECK_SEEDS); do \
	  log=$(CHECKS_BUILD)/xcheck/netlist_$$seed.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(XCHECK_NETLIST) $(XCHECK_BENCH),pce_reset_xcheck_tb,$$seed,,$$log); \
	  status=$$?; grep '^xcheck:' $$log; $(call judge,$$log,XCHECK); \
	done

# SCAN SHIFT
# The chains are traced in the stitched netlist, checked against the
# flow's chain list, and a random pattern is shifted through all eight.
SCAN_FLOW_CHAINS = $(wildcard $(FLOW_BUILD)/place/chains.txt)
SCAN_BENCH = scripts/scan_shift_tb.sv

scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: no stitched netlist under $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan
	@echo "scan-shift: $(SCAN_NETLIST)"
	@rm -f $(CHECKS_BUILD)/scan/chains.args
	@status=0; $(PYTHON) scripts/scan_trace.py $(SCAN_NETLIST) --liberty $(CELL_LIB_SLOW) \
	  $(if $(SCAN_FLOW_CHAINS),--flow-chains $(SCAN_FLOW_CHAINS)) \
	  --plusargs $(CHECKS_BUILD)/scan/chains.args > $(CHECKS_BUILD)/scan/trace.log || status=$$?; \
	  cat $(CHECKS_BUILD)/scan/trace.log; $(call judge,$(CHECKS_BUILD)/scan/trace.log,SCAN TRACE)
	@log=$(CHECKS_BUILD)/scan/shift.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH),pce_scan_shift_tb,1,$(CHECKS_BUILD)/scan/chains.args,$$log); \
	  status=$$?; grep '^chain' $$log; $(call judge,$$log,SCAN SHIFT)

# CLOCK TREES
# Skew, insertion delay and the slew at every pin of each clock tree, in
# every mode and corner, from one session each. A routed layout takes
# sign-off's extraction of a corner where it is newer than the database,
# else one made here with the flow's rules and scaled as sign-off scales
# it. Before routing the nets are estimated from placement.
CLOCK_MODES = func shift
CLOCK_SDC_func = constraints/func.sdc
CLOCK_SDC_shift = constraints/shift.sdc
CLOCK_CORNERS = slow fast typ
CLOCK_CELL_LIB_slow = sg13g2_stdcell_slow_1p08V_125C
CLOCK_CELL_LIB_fast = sg13g2_stdcell_fast_1p32V_m40C
CLOCK_CELL_LIB_typ = sg13g2_stdcell_typ_1p20V_25C
CLOCK_MACRO_LIB_slow = slow_1p08V_125C
CLOCK_MACRO_LIB_fast = fast_1p32V_m55C
CLOCK_MACRO_LIB_typ = typ_1p20V_25C
clock_libs = $(KIT_DIR)/sg13g2_stdcell/lib/$(CLOCK_CELL_LIB_$(1)).lib \
  $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_$(CLOCK_MACRO_LIB_$(1)).lib)

# Capacitance unit of each corner's SPEF header. Sign-off extracts at
# nominal RC and writes the slow corner at max RC and the fast at min RC.
CLOCK_RC_SCALE_slow = 1.12
CLOCK_RC_SCALE_typ = 1
CLOCK_RC_SCALE_fast = 0.88

# TREE LIMITS
# Judged on core_clk at the slow corner in every mode, from late rising
# arrivals with the constraints' derates. Skew and insertion are taken over
# the register clock pins alone, because every SRAM clock pin arrives early
# on purpose.
CLOCK_LIMITED = core_clk
CLOCK_LIMITED_CORNER = slow
# Setup on the SRAM read paths and hold at the fast corner both pay for skew.
CLOCK_SKEW_LIMIT = 0.25
# Release 1.0's latest sink (run release-02), which the chip's tree allows for.
CLOCK_INSERTION_LIMIT = 2.262

# SRAM CLOCK OFFSETS
# Each SRAM clock pin's offset before its capture registers must lie
# between its design value and this much above it. Beyond that the early
# clock takes from the paths into the SRAM for no gain.
CLOCK_OFFSETS ?= flow/config/macro_offsets.tsv
CLOCK_OFFSET_OVER_LIMIT = 0.10

clock_stage_dir = $(notdir $(patsubst %/,%,$(dir $(CLOCK_DB))))
CLOCK_STAGE = $(if $(filter final route,$(clock_stage_dir)),route,$(clock_stage_dir))
CLOCK_TREE = $(if $(filter route cts,$(CLOCK_STAGE)),1,0)
CLOCK_RCX_RULES ?= $(or $(RCX_RULES),$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules)
CLOCK_FLOW_SPEF = $(CHECKS_BUILD)/clock/flow_rules.spef
SIGNOFF_OUT ?= build/signoff/pce
SIGNOFF_SPEFS = $(if $(filter route,$(CLOCK_STAGE)),$(shell find $(SIGNOFF_OUT) -name '*.spef' -newer $(CLOCK_DB) 2>/dev/null))
signoff_spef = $(firstword $(foreach spef,$(SIGNOFF_SPEFS),$(if $(findstring $(1),$(notdir $(spef))),$(spef))))
clock_spef = $(if $(filter route,$(CLOCK_STAGE)),$(or $(call signoff_spef,$(1)),$(basename $(CLOCK_FLOW_SPEF))_$(1).spef))
CLOCK_EXTRACT = $(if $(filter route,$(CLOCK_STAGE)),$(strip \
  $(foreach corner,$(CLOCK_CORNERS),$(if $(call signoff_spef,$(corner)),,$(corner)))))
CLOCK_SESSIONS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner)))

# CLOCK_REQUIRED_STAGE=route makes an estimate before routing fail, as
# sign-off needs.
CLOCK_REQUIRED_STAGE ?=

# The routed DEF is extracted in OpenROAD with the kit's views, as sign-off
# extracts it (scripts/clock_extract.tcl says why).
CLOCK_EXTRACTOR = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
CLOCK_DEF = $(firstword $(wildcard $(basename $(CLOCK_DB)).def $(dir $(CLOCK_DB))route.def))

# $(call clock_extract,LOG) extracts with the flow's rules and writes a copy
# for each corner that sign-off has not extracted.
define clock_extract
@echo "clock-report: extraction of $(CLOCK_DEF) with $(CLOCK_RCX_RULES) for $(CLOCK_EXTRACT)"
@test -n "$(CLOCK_DEF)" || { echo "CLOCK REPORT FAIL: no DEF beside $(CLOCK_DB)"; exit 1; }
@CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CLOCK_DEF=$(CLOCK_DEF) CLOCK_RCX_RULES=$(CLOCK_RCX_RULES) \
  CLOCK_SPEF_OUT=$(CLOCK_FLOW_SPEF) CLOCK_RC_SCALES="$(foreach corner,$(CLOCK_EXTRACT),$(corner) $(CLOCK_RC_SCALE_$(corner)))" \
  $(CLOCK_EXTRACTOR) scripts/clock_extract.tcl > $(1) 2>&1 \
  || { tail -5 $(1); echo "CLOCK REPORT FAIL: extraction"; exit 1; }

endef

# $(call clock_session_run,CORNER,SDC,OUTPUT)
define clock_session_run
CLOCK_DB=$(CLOCK_DB) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_TREE=$(CLOCK_TREE) CLOCK_SDC=$(2) \
  CLOCK_LIBS="$(call clock_libs,$(1))" CLOCK_SPEF="$(call clock_spef,$(1))" \
  CLOCK_RC_SCALE=$(CLOCK_RC_SCALE_$(1)) CLOCK_OUT=$(3).tsv \
  $(ROUTER_RUN) $(3).log scripts/clock_report.tcl > /dev/null
endef

# $(call clock_session,MODE,CORNER,SDC,OUTPUT)
define clock_session
@echo "clock-report: $(1) mode, $(2) corner"
@$(call clock_session_run,$(2),$(3),$(4)) \
  || { tail -5 $(4).log; echo "CLOCK REPORT FAIL: session $(1) $(2)"; exit 1; }

endef

clock-report:
	@test -n "$(CLOCK_DB)" || { echo "clock-report: no placed or routed database under $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/clock
	@rm -f $(CHECKS_BUILD)/clock/*.tsv $(CHECKS_BUILD)/clock/*.spef
	@echo "clock-report: $(CLOCK_DB) ($(CLOCK_STAGE))"
	@test -z "$(CLOCK_REQUIRED_STAGE)" || test "$(CLOCK_STAGE)" = "$(CLOCK_REQUIRED_STAGE)" \
	  || { echo "CLOCK REPORT FAIL: $(CLOCK_REQUIRED_STAGE) database needed"; exit 1; }
	$(if $(CLOCK_EXTRACT),$(call clock_extract,$(CHECKS_BUILD)/clock/extract.log))
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  $(call clock_session,$(mode),$(corner),$(CLOCK_SDC_$(mode)),$(CHECKS_BUILD)/clock/$(mode)_$(corner))))
	$(PYTHON) scripts/clock_summary.py $(foreach session,$(CLOCK_SESSIONS),$(CHECKS_BUILD)/clock/$(session).tsv) \
	  --violations $(CHECKS_BUILD)/clock/violations.tsv --gates $(CHECKS_BUILD)/clock/gates.tsv \
	  --limited-clock $(CLOCK_LIMITED) --limited-corner $(CLOCK_LIMITED_CORNER) \
	  --skew-limit $(CLOCK_SKEW_LIMIT) --insertion-limit $(CLOCK_INSERTION_LIMIT) \
	  --offsets $(CLOCK_OFFSETS) --offset-over-limit $(CLOCK_OFFSET_OVER_LIMIT)

# POWER BY GROUP
# Sign-off's power of each instance over the workload, summed by the step
# that put the cell in and held to the power check's total. POWER_RUN names
# the run, and POWER_GROUPS=runs/RUN-power.csv keeps its grouped table. Two
# or more grouped tables go side by side with
# python3 scripts/power_groups.py table LABEL=CSV LABEL=CSV.
POWER_RUN ?=
POWER_GROUPS ?= $(CHECKS_BUILD)/power/groups.csv

power-groups:
	@test -n "$(POWER_RUN)" || { echo "power-groups: POWER_RUN must name the run"; exit 1; }
	@mkdir -p $(dir $(POWER_GROUPS))
	@$(PYTHON) scripts/power_groups.py group $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --run $(POWER_RUN) --output $(POWER_GROUPS)

# Every written table but the first must fail: a cell of no known cause, a
# short line, a missing column and a row whose parts miss its total. The
# good table must then fail against another total, and two grouped files
# with a wrong total row and an unknown group must fail to print.
POWER_TEST = $(CHECKS_BUILD)/power_test
POWER_BAD_TABLES = power_unknown_cell power_short_line power_no_leakage power_row_total

# $(call expect_power_failure,NAME,COMMAND)
define expect_power_failure
@log=$(POWER_TEST)/$(1).log; status=0; $(PYTHON) scripts/power_groups.py $(2) > $$log 2>&1 || status=$$?; \
  $(call expect_failure,$$log,POWER GROUPS)

endef

power-groups-test:
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)
	@log=$(POWER_TEST)/power_good.log; status=0; \
	  $(PYTHON) scripts/power_groups.py group tests/cases/power_good.tsv --report tests/cases/power_report.json \
	  --run power_good --output $(POWER_TEST)/power_good.csv > $$log 2>&1 || status=$$?; \
	  $(call judge,$$log,POWER GROUPS)
	$(foreach table,$(POWER_BAD_TABLES),$(call expect_power_failure,$(table),group tests/cases/$(table).tsv \
	  --report tests/cases/power_report.json --run $(table)))
	$(call expect_power_failure,power_other_total,group tests/cases/power_good.tsv \
	  --report tests/cases/power_report_other.json --run power_other_total)
	$(call expect_power_failure,power_groups_total,table good=$(POWER_TEST)/power_good.csv \
	  tests/cases/power_groups_total.csv)
	$(call expect_power_failure,power_groups_unknown,table good=$(POWER_TEST)/power_good.csv \
	  tests/cases/power_groups_unknown.csv)
	@echo "POWER GROUPS TEST PASS"

# POWER BY UNIT AND STAGE
# The same instance table by RTL unit and pipeline stage. Registers and
# SRAMs are placed by name, clock cells by the sinks below them and other
# cells by what they reach in the routed netlist.
# POWER_UNITS=runs/RUN-power-units.csv keeps the table.
POWER_UNITS ?= $(CHECKS_BUILD)/power/units.csv
POWER_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).v
POWER_UNITS_VIEWS = $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS)) $(addprefix --clock ,$(CLOCK_PORTS))

power-units:
	@test -n "$(POWER_RUN)" || { echo "power-units: POWER_RUN must name the run"; exit 1; }
	@mkdir -p $(dir $(POWER_UNITS))
	@$(PYTHON) scripts/power_units.py $(SIGNOFF_OUT)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  $(POWER_UNITS_VIEWS) --report $(SIGNOFF_OUT)/report.json --run $(POWER_RUN) --output $(POWER_UNITS)

# A written netlist of each kind of cell must give the written rows, and
# the table must fail with a short line, without its total column, with an
# instance that the netlist lacks and against another total.
POWER_UNITS_TEST = $(CHECKS_BUILD)/power_units_test
POWER_UNITS_BAD_TABLES = power_units_short_line power_units_no_total power_units_unknown

# $(call expect_units_failure,NAME,TABLE,REPORT)
define expect_units_failure
@log=$(POWER_UNITS_TEST)/$(1).log; status=0; \
  $(PYTHON) scripts/power_units.py tests/cases/$(2).tsv --netlist tests/cases/power_units.v $(POWER_UNITS_VIEWS) \
  --report tests/cases/$(3).json --run $(1) > $$log 2>&1 || status=$$?; \
  $(call expect_failure,$$log,POWER UNITS)

endef

power-units-test:
	@rm -rf $(POWER_UNITS_TEST) && mkdir -p $(POWER_UNITS_TEST)
	@log=$(POWER_UNITS_TEST)/power_units_good.log; status=0; \
	  $(PYTHON) scripts/power_units.py tests/cases/power_units_good.tsv --netlist tests/cases/power_units.v \
	  $(POWER_UNITS_VIEWS) --report tests/cases/power_units_report.json --run power_units_good \
	  --output $(POWER_UNITS_TEST)/power_units_good.csv > $$log 2>&1 || status=$$?; \
	  $(call judge,$$log,POWER UNITS)
	@tail -n +2 $(POWER_UNITS_TEST)/power_units_good.csv | diff tests/cases/power_units_good.csv - \
	  || { echo "power-units-test: the written netlist's rows differ"; exit 1; }
	$(foreach table,$(POWER_UNITS_BAD_TABLES),$(call expect_units_failure,$(table),$(table),power_units_report))
	$(call expect_units_failure,power_units_other_total,power_units_good,power_report_other)
	@echo "POWER UNITS TEST PASS"

# CHECKS ON BAD INPUTS
# Each check must fail here: the reset skipped, the post-reset sweep taken
# out of the RTL, one chain cut, one chain with its scan enable tied low,
# a clock path limit that no clock net can meet, a late derate on cells
# alone, which leaves the SRAM clock offsets without one factor, and the
# written clock trees of clock-limits-test.
SELFTEST = $(CHECKS_BUILD)/selftest
CLOCK_LIMITS_TEST = $(CHECKS_BUILD)/clock_limits

# $(call expect_tree_failure,CASE,LIMIT) runs the summary on a written tree,
# which must fail on that limit alone.
define expect_tree_failure
@log=$(CLOCK_LIMITS_TEST)/$(1).log; status=0; \
  $(PYTHON) scripts/clock_summary.py tests/cases/$(1)_func_slow.tsv --limited-clock $(CLOCK_LIMITED) \
  --limited-corner $(CLOCK_LIMITED_CORNER) --skew-limit $(CLOCK_SKEW_LIMIT) \
  --insertion-limit $(CLOCK_INSERTION_LIMIT) > $$log || status=$$?; \
  grep -q '^       $(2) .*: over$$' $$log && ! grep -v '^       $(2) ' $$log | grep -q ': over$$' \
  || { cat $$log; echo "$(1): not failed on the $(2) limit alone"; exit 1; }; \
  $(call expect_failure,$$log,CLOCK REPORT)

endef

# SRAM clock offsets. A written tree whose SRAM clock pins arrive early by
# their design offsets must pass, although its SRAM pins are far from its
# registers. Each case below changes the tree or its table of design
# offsets, and the summary must fail with the message named, with the given
# number of offsets out of their window. Release-10's own SRAM pins and
# capture registers, whose offsets are near zero, must fail against the
# committed table with every pin under.
CLOCK_OFFSET_TREE = tests/cases/clock_offsets_good_func_slow.tsv
CLOCK_OFFSET_DESIGN = tests/cases/clock_offsets_design.tsv
CLOCK_OFFSET_JUDGE = $(PYTHON) scripts/clock_summary.py --limited-clock $(CLOCK_LIMITED) \
  --limited-corner $(CLOCK_LIMITED_CORNER) --skew-limit $(CLOCK_SKEW_LIMIT) --insertion-limit $(CLOCK_INSERTION_LIMIT) \
  --offset-over-limit $(CLOCK_OFFSET_OVER_LIMIT)

# $(call expect_offset_failure,CASE,TREE,DESIGN,MESSAGE,OUTSIDE)
define expect_offset_failure
@log=$(CLOCK_LIMITS_TEST)/$(1).log; status=0; \
  $(CLOCK_OFFSET_JUDGE) $(2) --offsets $(3) > $$log || status=$$?; \
  grep -q '^clock report: .*$(4)' $$log && test "$$(grep -c ': \(under\|over\)$$' $$log)" -eq $(5) \
  || { cat $$log; echo "$(1): not failed on '$(4)' with $(5) offsets out of their window"; exit 1; }; \
  $(call expect_failure,$$log,CLOCK REPORT)

endef

# $(call changed_case,CASE,FILE,OUTPUT) writes FILE as tests/cases/CASE.sed changes it.
define changed_case
@sed -f tests/cases/$(1).sed $(2) > $(3)
@! cmp -s $(2) $(3) || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }

endef

CLOCK_TREE_CASES = offset_late:u_ts0.u_mem/A_CLK.offset.*under:1 offset_early:u_ts0.u_mem/A_CLK.offset.*over:1 \
  no_capture:u_ts0.u_mem/A_CLK.has.no.capture.register:0 capture_not_sink:s5_t1.9.*is.no.sink:0 \
  capture_stray:capture.rows.of.u_ts9.u_mem/A_CLK:0 no_derate:no.late.derate:0 no_registers:no.register.clock.pins:0
CLOCK_DESIGN_CASES = missing_row:u_sv0.u_mem/B_CLK.has.no.row:0 extra_row:row.u_ts9.u_mem/A_CLK.*matches.no:0 \
  repeated_row:unreadable.or.repeated.row:0 no_columns:no.pin.and.offset_ns.columns:0 no_rows:no.rows:0
case_name = $(word 1,$(subst :, ,$(1)))
case_message = $(word 2,$(subst :, ,$(1)))
case_outside = $(word 3,$(subst :, ,$(1)))

clock-limits-test:
	@rm -rf $(CLOCK_LIMITS_TEST) && mkdir -p $(CLOCK_LIMITS_TEST)
	$(call expect_tree_failure,clock_late_sink,insertion)
	$(call expect_tree_failure,clock_early_sink,skew)
	@log=$(CLOCK_LIMITS_TEST)/clock_offsets_good.log; status=0; \
	  $(CLOCK_OFFSET_JUDGE) $(CLOCK_OFFSET_TREE) --offsets $(CLOCK_OFFSET_DESIGN) > $$log || status=$$?; \
	  $(call judge,$$log,CLOCK REPORT)
	$(foreach case,$(CLOCK_TREE_CASES),\
	  $(call changed_case,clock_$(call case_name,$(case)),$(CLOCK_OFFSET_TREE),$(CLOCK_LIMITS_TEST)/$(call case_name,$(case))_func_slow.tsv)\
	  $(call expect_offset_failure,clock_$(call case_name,$(case)),$(CLOCK_LIMITS_TEST)/$(call case_name,$(case))_func_slow.tsv,\
	    $(CLOCK_OFFSET_DESIGN),$(call case_message,$(case)),$(call case_outside,$(case))))
	$(foreach case,$(CLOCK_DESIGN_CASES),\
	  $(call changed_case,clock_offsets_$(call case_name,$(case)),$(CLOCK_OFFSET_DESIGN),$(CLOCK_LIMITS_TEST)/$(call case_name,$(case)).tsv)\
	  $(call expect_offset_failure,clock_offsets_$(call case_name,$(case)),$(CLOCK_OFFSET_TREE),\
	    $(CLOCK_LIMITS_TEST)/$(call case_name,$(case)).tsv,$(call case_message,$(case)),$(call case_outside,$(case))))
	$(call expect_offset_failure,clock_release10,tests/cases/clock_release10_func_slow.tsv,$(CLOCK_OFFSETS),under its design,14)
	@echo "CLOCK LIMITS TEST PASS"

checks-selftest: clock-limits-test
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/rtl
	@log=$(SELFTEST)/skip_reset.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(RTL_SOURCES) $(XCHECK_BENCH) +skip_reset,pce_reset_xcheck_tb,1,,$$log); \
	  status=$$?; $(call expect_failure,$$log,XCHECK)
	@cp $(RTL_SOURCES) $(SELFTEST)/rtl/ && patch --quiet -p1 -d $(SELFTEST) < tests/cases/xcheck_no_sweep.patch
	@log=$(SELFTEST)/no_sweep.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(addprefix $(SELFTEST)/,$(RTL_SOURCES)) $(XCHECK_BENCH),pce_reset_xcheck_tb,1,,$$log); \
	  status=$$?; $(call expect_failure,$$log,XCHECK)
	@test -n "$(SCAN_NETLIST)" || { echo "checks-selftest: no stitched netlist under $(FLOW_BUILD)"; exit 1; }
	@$(PYTHON) scripts/scan_fault.py $(SCAN_NETLIST) $(SELFTEST)/scan_open.v --liberty $(CELL_LIB_SLOW) --fault open
	@log=$(SELFTEST)/scan_open.log; status=0; \
	  $(PYTHON) scripts/scan_trace.py $(SELFTEST)/scan_open.v --liberty $(CELL_LIB_SLOW) > $$log || status=$$?; \
	  $(call expect_failure,$$log,SCAN TRACE)
	@$(PYTHON) scripts/scan_fault.py $(SCAN_NETLIST) $(SELFTEST)/scan_enable.v --liberty $(CELL_LIB_SLOW) --fault enable
	@$(PYTHON) scripts/scan_trace.py $(SELFTEST)/scan_enable.v --liberty $(CELL_LIB_SLOW) \
	  --plusargs $(SELFTEST)/scan_enable.args > $(SELFTEST)/scan_enable_trace.log
	@log=$(SELFTEST)/scan_enable.log; \
	  $(call FOUR_STATE_RUN,$(CHECK_MODELS) $(SELFTEST)/scan_enable.v $(SCAN_BENCH),pce_scan_shift_tb,1,$(SELFTEST)/scan_enable.args,$$log); \
	  status=$$?; $(call expect_failure,$$log,SCAN SHIFT)
	@test -n "$(CLOCK_DB)" || { echo "checks-selftest: no placed database under $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/clock
	$(if $(CLOCK_EXTRACT),$(call clock_extract,$(SELFTEST)/extract.log))
	$(call clock_session,func,slow,tests/cases/clock_limit.sdc,$(SELFTEST)/clock_func_slow)
	@log=$(SELFTEST)/clock_summary.log; status=0; \
	  $(PYTHON) scripts/clock_summary.py $(SELFTEST)/clock_func_slow.tsv --judge-before-routing > $$log || status=$$?; \
	  grep -q 'over their transition limit' $$log || { tail -5 $$log; echo "clock slew limit not caught"; exit 1; }; \
	  $(call expect_failure,$$log,CLOCK REPORT)
	@$(call clock_session_run,slow,tests/cases/clock_cell_derate.sdc,$(SELFTEST)/clock_cell_derate_func_slow) \
	  && { echo "a late derate on cells alone passed the clock report's session"; exit 1; } \
	  || grep 'only a derate on every path is understood' $(SELFTEST)/clock_cell_derate_func_slow.log \
	  || { tail -5 $(SELFTEST)/clock_cell_derate_func_slow.log; echo "the session failed for another reason"; exit 1; }
	@echo "CHECKS SELFTEST PASS"

# S5 CAPTURE ENABLE
# The review's surviving mutant of the capture enable must prove equal to
# the design, and a copy that drops the completion term must not. Both
# patches change the matcher alone, so its design and patched copies are
# read at RTL into one miter and compared at every output, under any
# inputs from a cleared start (every register zero). A proof that ends
# undecided or runs out of time fails the target.
CAPTURE_DIR     = $(CHECKS_BUILD)/capture
CAPTURE_UNIT    = pce_matcher
CAPTURE_EQUAL   = tests/cases/capture_no_access.patch
CAPTURE_UNEQUAL = tests/cases/capture_no_complete.patch
CAPTURE_TIMEOUT = 600

# $(call capture_proof,CASE,PATCH) leaves the prover's log in CASE/proof.log
# and its exit status in $$status.
define capture_proof
test "$$(sed -n 's|^+++ b/||p' $(2) | sort -u)" = "rtl/$(CAPTURE_UNIT).sv" \
  || { echo "$(2) must change rtl/$(CAPTURE_UNIT).sv and nothing else"; exit 1; }; \
rm -rf $(CAPTURE_DIR)/$(1) && mkdir -p $(CAPTURE_DIR)/$(1)/gold $(CAPTURE_DIR)/$(1)/copy/rtl; \
cp $(RTL_SOURCES) $(CAPTURE_DIR)/$(1)/gold/ && cp $(RTL_SOURCES) $(CAPTURE_DIR)/$(1)/copy/rtl/; \
patch -p1 -s --no-backup-if-mismatch -d $(CAPTURE_DIR)/$(1)/copy < $(2) || exit 1; \
mv $(CAPTURE_DIR)/$(1)/copy/rtl $(CAPTURE_DIR)/$(1)/gate && rm -rf $(CAPTURE_DIR)/$(1)/copy; \
cp scripts/formal_cells.v $(CAPTURE_DIR)/$(1)/; \
sed 's/@UNIT@/$(CAPTURE_UNIT)/g' scripts/unit_equiv.sby > $(CAPTURE_DIR)/$(1)/unit.sby; \
status=0; (cd $(CAPTURE_DIR)/$(1) && timeout $(CAPTURE_TIMEOUT) sby -f unit.sby > proof.log 2>&1) || status=$$?
endef

equiv-capture:
	@$(call capture_proof,equal,$(CAPTURE_EQUAL)); \
	  log=$(CAPTURE_DIR)/equal/proof.log; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "CAPTURE EQUIV PASS: $(CAPTURE_EQUAL) is equal to the design ($$(sed -n 's/.*summary: engine_0 (\(.*\)) returned PASS/\1/p' $$log))"; \
	  else tail -5 $$log; echo "CAPTURE EQUIV FAIL: $(CAPTURE_EQUAL) not proved equal (status $$status, $$log)"; exit 1; fi
	@$(call capture_proof,unequal,$(CAPTURE_UNEQUAL)); \
	  log=$(CAPTURE_DIR)/unequal/proof.log; \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'counterexample trace' $$log; then \
	    echo "CAPTURE EQUIV FAIL as it must: $(CAPTURE_UNEQUAL) differs, $$(grep -o 'at  *step [0-9]*' $$log | head -1 | tr -s ' ')"; \
	  else tail -5 $$log; echo "CAPTURE EQUIV: $(CAPTURE_UNEQUAL) was not shown to differ (status $$status, $$log)"; exit 1; fi

.PHONY: equiv-capture
