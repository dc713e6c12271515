# Read after flow/backend.mk and flow/eco.mk. The views are taken from the
# final database, DEF and GDS in HANDOFF_SOURCE: the base's, or the
# metal-only change's where eco/ holds one (make eco builds it first).

include flow/config/grades.mk

.PHONY: handoff handoff-test handoff-record

HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE ?= $(if $(ECO_ACTIVE),$(ECO_DIR)/final,$(FINAL_DIR))
HANDOFF_RULES = $(MFG_TCL_DIR)/rules.json
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff.py flow/handoff.mk
HANDOFF_TIMER_SCRIPTS = flow/handoff_sta.tcl flow/handoff.py flow/handoff.mk flow/config/grades.mk

# The hand-off's own checks run in OpenSTA, apart from the router, as the
# chip will read the views.
HANDOFF_TIMER = sta -no_splash -threads $(FLOW_THREADS) -exit

# CORNERS
# Each view is named after the cells' corner. The SRAMs' fast view is
# characterized at -55 C, the nearest that the kit has to -40 C.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CELL_LIB_TYP = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP = $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
HANDOFF_LIBS_slow_1p08V_125C = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
HANDOFF_LIBS_typ_1p20V_25C = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
HANDOFF_LIBS_fast_1p32V_m40C = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
HANDOFF_MODES = func shift

# RC CORNERS
# Sign-off times the slow corner at max RC and the fast corner at min RC.
# The kit's extraction rules are nominal only, so sign-off scales the
# capacitance unit of the one extracted SPEF by these factors and keeps the
# resistance as extracted. The hand-off scales its parasitics the same way.
HANDOFF_RC_SCALE_slow_1p08V_125C = 1.12
HANDOFF_RC_SCALE_typ_1p20V_25C = 1
HANDOFF_RC_SCALE_fast_1p32V_m40C = 0.88

HANDOFF_LEF = $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v
HANDOFF_NETLISTS = $(HANDOFF_NETLIST) $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).pg.v
HANDOFF_EXTRACTED_SPEF = $(HANDOFF_DIR)/run/$(DESIGN_TOP).spef
handoff_spef = $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$(1).spef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/run/func_model.sdc
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_PIN_ORDER = $(HANDOFF_DIR)/pin_order.csv
HANDOFF_PIN_ORDER_RECORD = interface/pin_order.csv
HANDOFF_PIN_SHAPES_RECORD = interface/pin_shapes.csv

# Ports whose arcs the corner report prints.
HANDOFF_REPORT_PORTS = ing_valid ing_record[0] ing_record[223] dreq_valid dreq_desc[0] res_valid \
  res_data[159] scan_in[0] scan_out[0] apb_sel apb_wdata[0] apb_ready apb_rdata[31]
HANDOFF_PCLK_PORTS = apb_sel apb_wdata[0] apb_ready apb_rdata[31]

# Largest difference in port slack allowed between the hand-off SDC and the
# block's own, and between a timing model and the netlist it stands for.
# The hand-off SDC names one reference register for all corners, the one
# whose largest distance from each corner's own pick is least, where the
# sign-off SDC procedure picks the register nearest the mean at each corner
# alone. With each corner at its own RC the two picks lay up to 10.7 ps
# apart at the typical corner in release-03, and 21.4 ps in release-16,
# where no register is nearer to every corner's pick (the reference step
# prints the distance). A mistake in writing the SDC moves a port by a
# budget share or a period, far beyond that. A model may read hold no more
# than the hold bar better than the netlist.
HANDOFF_SDC_TOLERANCE = 0.025
HANDOFF_MODEL_TOLERANCE = 0.025
HANDOFF_MODEL_HOLD_BAR = 0.010

handoff: $(HANDOFF_DIR)/handoff.ok

# SOURCE
# Every view comes from one copy of the database, DEF and GDS, taken
# together and checked by content, so that a flow run alongside can't mix
# two databases in one hand-off.
HANDOFF_COPY = $(HANDOFF_DIR)/source
HANDOFF_STAMP = $(HANDOFF_COPY)/source.sha
HANDOFF_DB = $(HANDOFF_COPY)/$(DESIGN_TOP).odb
HANDOFF_DEF = $(HANDOFF_COPY)/$(DESIGN_TOP).def
HANDOFF_GDS = $(HANDOFF_COPY)/$(DESIGN_TOP).gds
HANDOFF_SOURCE_FILES = $(DESIGN_TOP).odb $(DESIGN_TOP).def $(DESIGN_TOP).gds

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@cd $(HANDOFF_SOURCE) && sha256sum $(HANDOFF_SOURCE_FILES) > $(abspath $@).new
	@if cmp -s $@.new $@ && (cd $(@D) && sha256sum --quiet -c $(notdir $@)); then rm $@.new; else \
	  cp $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_SOURCE_FILES)) $(@D)/ && \
	  (cd $(@D) && sha256sum --quiet -c $(notdir $@).new) && mv $@.new $@ && \
	  echo "hand-off source copied from $(HANDOFF_SOURCE)"; fi

# GDS
$(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# ABSTRACT AND NETLISTS
# One session on the database.
$(HANDOFF_NETLISTS) $(HANDOFF_DIR)/run/$(DESIGN_TOP).occupied.lef &: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR)/run $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	HANDOFF_VIEW=layout HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" \
	  $(ROUTER_RUN) $(HANDOFF_DIR)/layout.log flow/handoff.tcl > /dev/null
	@grep '^handoff:' $(HANDOFF_DIR)/layout.log

# PARASITICS
# The DEF is extracted as sign-off extracts it, by the flow's own extraction
# step (flow/extract.tcl), with the kit's nominal rules and its resistance per
# cut. The kit's rules hold one process model, so the extraction is at
# nominal RC.
$(HANDOFF_EXTRACTED_SPEF): $(HANDOFF_STAMP) flow/extract.tcl
	@mkdir -p $(@D)
	RC_DEF=$(HANDOFF_DEF) RC_SPEF=$@ $(RC_EXTRACT_RUN) flow/extract.tcl > $(HANDOFF_DIR)/run/extract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/run/extract.log; exit 1; }
	@grep '^extract:' $(HANDOFF_DIR)/run/extract.log

# One SPEF for each corner of the cells, at that corner's RC
$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_%.spef: $(HANDOFF_EXTRACTED_SPEF) flow/handoff.py flow/handoff.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff.py spef-corner --input $< --scale $(HANDOFF_RC_SCALE_$*) --output $@

$(HANDOFF_LEF): $(HANDOFF_DIR)/run/$(DESIGN_TOP).occupied.lef $(HANDOFF_STAMP) $(HANDOFF_RULES) flow/handoff.py
	$(PYTHON) flow/handoff.py abstract --input $< --def $(HANDOFF_DEF) --rules $(HANDOFF_RULES) --output $@
	$(PYTHON) flow/handoff.py check-abstract --lef $@ --def $(HANDOFF_DEF) --rules $(HANDOFF_RULES)

# PIN ORDER
$(HANDOFF_PIN_ORDER): $(HANDOFF_STAMP) flow/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff.py pins --def $(HANDOFF_DEF) --output $@ | tee $(HANDOFF_DIR)/pins.txt

# INTERFACE RECORD
# The pin order and the abstract's pin shapes of release 1.0 are committed
# under interface/. Every hand-off must give them unchanged.
define handoff_interface_check
$(PYTHON) flow/handoff.py check-interface --pin-order $(1) --lef $(2) \
  --pin-order-record $(HANDOFF_PIN_ORDER_RECORD) --pin-shapes-record $(HANDOFF_PIN_SHAPES_RECORD)
endef

$(HANDOFF_DIR)/interface.txt: $(HANDOFF_PIN_ORDER) $(HANDOFF_LEF) $(HANDOFF_PIN_ORDER_RECORD) \
    $(HANDOFF_PIN_SHAPES_RECORD) flow/handoff.py
	$(call handoff_interface_check,$(HANDOFF_PIN_ORDER),$(HANDOFF_LEF)) > $@ || { cat $@; exit 1; }
	@cat $@

# The record is written from the views as they stand, so this never rebuilds
# them, and the commit that built them must be named.
handoff-record:
	@test -n "$(HANDOFF_RECORD_COMMIT)" || { echo "give HANDOFF_RECORD_COMMIT, the commit that built $(HANDOFF_DIR)"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_PIN_ORDER_RECORD))
	$(PYTHON) flow/handoff.py record --pin-order $(HANDOFF_PIN_ORDER) --lef $(HANDOFF_LEF) \
	  --commit $(HANDOFF_RECORD_COMMIT) --pin-order-record $(HANDOFF_PIN_ORDER_RECORD) \
	  --pin-shapes-record $(HANDOFF_PIN_SHAPES_RECORD)

# The GDS's pin labels and shapes and its outline must match the DEF that
# the abstract and the pin order were read from.
define handoff_gds_check
$(KLAYOUT_PYTHON) flow/handoff.py check-gds --gds $(HANDOFF_GDS) --def $(1) --top $(DESIGN_TOP) \
  --layer-map $(LAYER_MAP) --pin-order $(HANDOFF_PIN_ORDER)
endef

$(HANDOFF_DIR)/gds.txt: $(HANDOFF_PIN_ORDER) $(HANDOFF_STAMP) flow/handoff.py
	$(call handoff_gds_check,$(HANDOFF_DEF)) > $@ || { cat $@; exit 1; }
	@cat $@

# SPEED GRADES
# The views of the layout serve both grades. Each grade gets its own
# functional SDC and budget note, written at its period, and its own
# constraint and model checks. Scan shift runs at the tester's 25 MHz in
# either grade, so shift.sdc is handed off once, with the first grade.
# Arguments of handoff_modes and handoff_names: grade.
HANDOFF_FIRST_GRADE = $(firstword $(GRADES))
handoff_modes = $(if $(filter $(HANDOFF_FIRST_GRADE),$(1)),$(HANDOFF_MODES),func)
handoff_names = $(addsuffix $(GRADE_SUFFIX_$(1)),$(call handoff_modes,$(1)))
HANDOFF_SDC_NAMES = $(foreach grade,$(GRADES),$(call handoff_names,$(grade)))
HANDOFF_SDC = $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/sdc/$(name).sdc)
HANDOFF_BUDGETS = $(foreach grade,$(GRADES),$(HANDOFF_DIR)/sdc/budgets$(GRADE_SUFFIX_$(grade)).txt)
$(foreach grade,$(GRADES),$(foreach mode,$(call handoff_modes,$(grade)),\
  $(eval HANDOFF_MODE_OF_$(mode)$(GRADE_SUFFIX_$(grade)) = $(mode))\
  $(eval HANDOFF_PERIOD_OF_$(mode)$(GRADE_SUFFIX_$(grade)) = $(GRADE_PERIOD_$(grade)))))

# Each grade's period must be the one that its sign-off configuration sets
# in its modes.
$(HANDOFF_DIR)/grades.txt: $(foreach grade,$(GRADES),signoff/$(grade).toml) flow/config/grades.mk flow/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff.py grades $(foreach grade,$(GRADES),--grade signoff/$(grade).toml=$(GRADE_PERIOD_$(grade))) \
	  --variable CORE_PERIOD > $@ || { cat $@; exit 1; }
	@cat $@

# CONSTRAINTS
# A reference session at each corner alone reads the block's own SDC, whose
# sign-off procedure names the register nearest the mean clock arrival at
# that corner, and lists every register's arrival. flow/handoff.py then
# takes the register whose largest distance from the corners' picks is
# least, and the hand-off SDC names that register outright. Clock arrivals
# do not depend on the period, so the sessions read the SDC at the first
# grade's, and both grades name the same registers.
HANDOFF_REFERENCE_PERIOD = $(GRADE_PERIOD_$(HANDOFF_FIRST_GRADE))

define handoff_reference_session
$(HANDOFF_DIR)/run/reference_$(1)_$(2).log: constraints/$(1).sdc $(call handoff_spef,$(2)) $(HANDOFF_NETLIST) \
    $(HANDOFF_TIMER_SCRIPTS)
	@mkdir -p $$(@D)
	HANDOFF_TASK=reference HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" CORE_PERIOD=$(HANDOFF_REFERENCE_PERIOD) \
	  HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$$< HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_TIMER) flow/handoff_sta.tcl > $$@ 2>&1 || { cat $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_reference_session,$(mode),$(corner)))))

$(HANDOFF_DIR)/run/reference_%.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/run/reference_%_$(corner).log) \
    flow/handoff.py
	$(PYTHON) flow/handoff.py reference \
	  $(foreach corner,$(HANDOFF_CORNERS),--session $(corner)=$(HANDOFF_DIR)/run/reference_$*_$(corner).log) \
	  --output $@ > $@.txt || { cat $@.txt; exit 1; }
	@cat $@.txt

# The first grade's call also writes the copy of its functional SDC that
# the timing models are written from. Arguments: grade.
define handoff_constraints
$(foreach name,$(call handoff_names,$(1)),$(HANDOFF_DIR)/sdc/$(name).sdc) $(HANDOFF_DIR)/sdc/budgets$(GRADE_SUFFIX_$(1)).txt \
    $(if $(filter $(HANDOFF_FIRST_GRADE),$(1)),$(HANDOFF_MODEL_SDC)) &: \
    $(foreach mode,$(call handoff_modes,$(1)),constraints/$(mode).sdc $(HANDOFF_DIR)/run/reference_$(mode).log) \
    $(HANDOFF_DIR)/grades.txt flow/handoff.py
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/run
	$(PYTHON) flow/handoff.py constraints --sdc $(foreach mode,$(call handoff_modes,$(1)),constraints/$(mode).sdc) \
	  --references $(foreach mode,$(call handoff_modes,$(1)),$(HANDOFF_DIR)/run/reference_$(mode).log) \
	  --var CORE_PERIOD=$(GRADE_PERIOD_$(1)) --suffix=$(GRADE_SUFFIX_$(1)) --output $(HANDOFF_DIR)/sdc \
	  $(if $(filter $(HANDOFF_FIRST_GRADE),$(1)),--model-sdc $(HANDOFF_MODEL_SDC))
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_constraints,$(grade))))

# CONSTRAINT CHECKS
# Each hand-off SDC is read in a fresh timer session with the kit's
# libraries, the netlist and the corner's parasitics, at every corner, and
# the block's own SDC on the same netlist, at the grade's period, gives the
# port slacks to match.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/sdc_check
HANDOFF_TEST_DIR = $(HANDOFF_DIR)/test

# Arguments: log, SDC, corner, kind (handoff for a file that must read on
# its own, block for the block's SDC with the sign-off procedure), period
# (block only).
define handoff_timer_check
$(1): $(2) $(call handoff_spef,$(3)) $(HANDOFF_NETLIST) $(HANDOFF_TIMER_SCRIPTS)
	@mkdir -p $$(@D)
	HANDOFF_TASK=check HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) $(if $(5),CORE_PERIOD=$(5)) \
	  HANDOFF_SPEF=$(call handoff_spef,$(3)) HANDOFF_SDC=$(2) HANDOFF_SDC_KIND=$(4) HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_TIMER) flow/handoff_sta.tcl > $$@ 2>&1 || true
endef

$(foreach name,$(HANDOFF_SDC_NAMES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timer_check,$(HANDOFF_CHECK_DIR)/$(name)_$(corner)_handoff.log,$(HANDOFF_DIR)/sdc/$(name).sdc,$(corner),handoff))\
  $(eval $(call handoff_timer_check,$(HANDOFF_CHECK_DIR)/$(name)_$(corner)_block.log,constraints/$(HANDOFF_MODE_OF_$(name)).sdc,$(corner),block,$(HANDOFF_PERIOD_OF_$(name))))))

HANDOFF_CHECK_LOGS = $(foreach name,$(HANDOFF_SDC_NAMES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK_DIR)/$(name)_$(corner)_handoff.log $(HANDOFF_CHECK_DIR)/$(name)_$(corner)_block.log))

$(HANDOFF_DIR)/sdc_check.txt: $(HANDOFF_CHECK_LOGS) flow/handoff.py
	@status=0; for name in $(HANDOFF_SDC_NAMES); do for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) flow/handoff.py check-sdc --label "$$name $$corner" --tolerance $(HANDOFF_SDC_TOLERANCE) \
	    --log $(HANDOFF_CHECK_DIR)/$${name}_$${corner}_handoff.log \
	    --against $(HANDOFF_CHECK_DIR)/$${name}_$${corner}_block.log || status=1; \
	done; done > $@; cat $@; exit $$status

# TIMING MODELS
# One session for each corner, with only that corner's libraries and
# parasitics loaded, which the log must show. A model holds arcs and no
# period, so the three models serve both grades, and each grade's model
# check times them under its own SDC.
$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_STAMP) \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	HANDOFF_VIEW=timing HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_SPEF=$< \
	  $(ROUTER_RUN) $(HANDOFF_DIR)/lib/$*.log flow/handoff.tcl > /dev/null
	@grep '^handoff:' $(HANDOFF_DIR)/lib/$*.log
	@if ! grep -qx 'handoff: $* parasitics $<' $(HANDOFF_DIR)/lib/$*.log; then \
	  echo "FAIL the $* model session read no parasitics of its own corner"; rm -f $@; exit 1; fi
	@read_libs=$$(awk '$$1 == "read" && $$2 ~ /\.lib$$/ {print $$2}' $(HANDOFF_DIR)/lib/$*.log | sort); \
	  if [ "$$read_libs" != "$$(printf '%s\n' $(HANDOFF_LIBS_$*) | sort)" ]; then \
	  echo "FAIL the $* model session read other libraries: $$read_libs"; rm -f $@; exit 1; fi
	@if grep -q set_driving_cell $(HANDOFF_MODEL_SDC); then echo "FAIL a driving cell in $(HANDOFF_MODEL_SDC)"; rm -f $@; exit 1; fi

define handoff_corner_check
$(PYTHON) flow/handoff.py corners $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(1)/lib/$(DESIGN_TOP)_$(corner).lib) \
  --faster $(2) --clock $(CORE_CLOCK_PORT) $(foreach port,$(HANDOFF_PCLK_PORTS),--port-clock $(port)=pclk) \
  --ports $(HANDOFF_REPORT_PORTS)
endef

$(HANDOFF_DIR)/corners.txt: $(HANDOFF_LIBERTY) flow/handoff.py
	$(call handoff_corner_check,$(HANDOFF_DIR),fast_1p32V_m40C slow_1p08V_125C) > $@ || { cat $@; exit 1; }
	@cat $@

# MODEL CHECK
# A wrapper puts a flop on every registered port of the block, clocked by
# the port's clock. It is timed with the model as a cell and with the
# netlist and the corner's parasitics, at each corner, and the slack of
# every port path must agree. Each grade has a wrapper of its own, whose
# constraints come from the grade's functional SDC.
handoff_wrapper_dir = $(HANDOFF_DIR)/model_check$(GRADE_SUFFIX_$(1))
handoff_wrapper_files = $(addprefix $(1)/$(DESIGN_TOP)_wrapper.,v sdc map) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN_TOP)_wrapper_$(corner).spef)
HANDOFF_WRAPPER_DIR = $(call handoff_wrapper_dir,$(HANDOFF_FIRST_GRADE))
HANDOFF_MODEL_CHECKS = $(foreach grade,$(GRADES),$(HANDOFF_DIR)/model_check$(GRADE_SUFFIX_$(grade)).txt)

# Arguments: log, corner, view (model or netlist), model, wrapper folder.
define handoff_wrapper_timing
$(1): $(4) $(call handoff_wrapper_files,$(5)) $(HANDOFF_TIMER_SCRIPTS)
	HANDOFF_TASK=wrapper HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_BLOCK_VIEW=$(3) HANDOFF_MODEL=$(4) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_WRAPPER=$(5)/$(DESIGN_TOP)_wrapper.v \
	  HANDOFF_WRAPPER_TOP=$(DESIGN_TOP)_wrapper HANDOFF_WRAPPER_MAP=$(5)/$(DESIGN_TOP)_wrapper.map \
	  HANDOFF_SPEF=$(5)/$(DESIGN_TOP)_wrapper_$(2).spef \
	  HANDOFF_SDC=$(5)/$(DESIGN_TOP)_wrapper.sdc \
	  HANDOFF_SDC_KIND=handoff HANDOFF_OUTPUT=$$@ $(HANDOFF_TIMER) flow/handoff_sta.tcl > $$@ 2>&1 || true
endef

# Arguments: grade.
define handoff_model_check
$(call handoff_wrapper_files,$(call handoff_wrapper_dir,$(1))) &: $(HANDOFF_NETLIST) \
    $(HANDOFF_DIR)/sdc/func$(GRADE_SUFFIX_$(1)).sdc $(HANDOFF_SPEFS) flow/handoff.py
	$(PYTHON) flow/handoff.py wrapper --netlist $(HANDOFF_NETLIST) --sdc $(HANDOFF_DIR)/sdc/func$(GRADE_SUFFIX_$(1)).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(call handoff_spef,$(corner))) \
	  --top $(DESIGN_TOP)_wrapper --instance u_block --flop sg13g2_dfrbpq_1 --output $(call handoff_wrapper_dir,$(1))

$(foreach corner,$(HANDOFF_CORNERS),\
  $$(eval $$(call handoff_wrapper_timing,$(call handoff_wrapper_dir,$(1))/$(corner)_model.log,$(corner),model,$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib,$(call handoff_wrapper_dir,$(1))))\
  $$(eval $$(call handoff_wrapper_timing,$(call handoff_wrapper_dir,$(1))/$(corner)_netlist.log,$(corner),netlist,$(HANDOFF_NETLIST),$(call handoff_wrapper_dir,$(1)))))

$(HANDOFF_DIR)/model_check$(GRADE_SUFFIX_$(1)).txt: $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_wrapper_dir,$(1))/$(corner)_model.log $(call handoff_wrapper_dir,$(1))/$(corner)_netlist.log) flow/handoff.py
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) flow/handoff.py check-model --label "$(1) $$$$corner" --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	    --hold-bar $(HANDOFF_MODEL_HOLD_BAR) --model $(call handoff_wrapper_dir,$(1))/$$$${corner}_model.log \
	    --netlist $(call handoff_wrapper_dir,$(1))/$$$${corner}_netlist.log || status=1; \
	done > $$@; cat $$@; exit $$$$status
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_model_check,$(grade))))

# SPARE MAP
# Every spare cell with its cluster, kind, place and whether a metal change
# uses it, for the next change.
$(HANDOFF_DIR)/spares.csv: $(HANDOFF_STAMP) flow/spare_map.py
	$(PYTHON) flow/spare_map.py $(HANDOFF_DEF) $@

$(HANDOFF_DIR)/handoff.ok: $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
    $(HANDOFF_DIR)/corners.txt $(HANDOFF_PIN_ORDER) $(HANDOFF_DIR)/interface.txt $(HANDOFF_DIR)/gds.txt \
    $(HANDOFF_SDC) $(HANDOFF_BUDGETS) $(HANDOFF_DIR)/sdc_check.txt $(HANDOFF_MODEL_CHECKS) $(HANDOFF_DIR)/spares.csv
	@touch $@
	@echo "hand-off views in $(HANDOFF_DIR), constraints of grades $(GRADES)"

# CHECKS ON BAD INPUTS
# Each check must fail on its bad input, and for the expected reason:
# - the corner check with the slow and fast views swapped,
# - the abstract check on an abstract that blocks the reserved tracks and
#   draws on TopMetal2,
# - the abstract and GDS checks against a DEF with one pin moved, as from
#   another database,
# - the SDC check on the block's own SDC, which sources the sign-off SDC procedure,
#   on one with a port name that matches nothing, and on one that leaves the
#   result outputs without a delay,
# - the SDC check on the second grade's SDC with core_clk's period taken
#   from CORE_PERIOD again, which its session does not have,
# - the constraint writer without a value of CORE_PERIOD, and the grade
#   check with the first grade's configuration at the second grade's period,
# - the model check with the slow model timed at the fast corner, and with
#   one port's hold slack in the netlist's log lowered by 15 ps, within the
#   tolerance but over the hold bar, in the second grade's check too,
# - the interface check on a pin order with two pins swapped and on an
#   abstract with one pin shape moved,
# - the corner SPEF step on a SPEF that is already scaled.
HANDOFF_SECOND_GRADE = $(word 2,$(GRADES))
HANDOFF_SECOND_SDC = $(HANDOFF_DIR)/sdc/func$(GRADE_SUFFIX_$(HANDOFF_SECOND_GRADE)).sdc
HANDOFF_SECOND_WRAPPER_DIR = $(call handoff_wrapper_dir,$(HANDOFF_SECOND_GRADE))

$(HANDOFF_TEST_DIR)/%.sdc: $(HANDOFF_DIR)/sdc/func.sdc tests/cases/handoff_%.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff_$*.sed $< > $@
	@! cmp -s $< $@ || { echo "tests/cases/handoff_$*.sed changed nothing"; exit 1; }

$(HANDOFF_TEST_DIR)/period_from_environment.sdc: $(HANDOFF_SECOND_SDC) tests/cases/handoff_period_from_environment.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff_period_from_environment.sed $< > $@
	@! cmp -s $< $@ || { echo "tests/cases/handoff_period_from_environment.sed changed nothing"; exit 1; }

$(eval $(call handoff_timer_check,$(HANDOFF_TEST_DIR)/present.log,constraints/func.sdc,slow_1p08V_125C,handoff))
$(foreach case,unmatched unconstrained period_from_environment,\
  $(eval $(call handoff_timer_check,$(HANDOFF_TEST_DIR)/$(case).log,$(HANDOFF_TEST_DIR)/$(case).sdc,slow_1p08V_125C,handoff)))
$(eval $(call handoff_wrapper_timing,$(HANDOFF_TEST_DIR)/wrong_corner.log,fast_1p32V_m40C,model,$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_slow_1p08V_125C.lib,$(HANDOFF_WRAPPER_DIR)))

# Arguments: name, command, pattern that its output must hold.
define handoff_expect_failure
@if $(2) > $(HANDOFF_TEST_DIR)/$(1).txt 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
@if ! grep -q -E '$(3)' $(HANDOFF_TEST_DIR)/$(1).txt; then cat $(HANDOFF_TEST_DIR)/$(1).txt; echo "$(1): the check failed, but not on the bad input"; exit 1; fi
@grep -m3 -E '$(3)' $(HANDOFF_TEST_DIR)/$(1).txt; echo "$(1): caught"
endef

HANDOFF_ABSTRACT_CHECK = $(PYTHON) flow/handoff.py check-abstract --rules $(HANDOFF_RULES)
HANDOFF_SDC_CHECK = $(PYTHON) flow/handoff.py check-sdc
HANDOFF_MODEL_CHECK = $(PYTHON) flow/handoff.py check-model --tolerance $(HANDOFF_MODEL_TOLERANCE) \
  --hold-bar $(HANDOFF_MODEL_HOLD_BAR)
HANDOFF_BAD_LOGS = $(addprefix $(HANDOFF_TEST_DIR)/,present.log unmatched.log unconstrained.log period_from_environment.log \
  wrong_corner.log)
HANDOFF_BAD_CASES = $(addprefix tests/cases/handoff_,moved_pin.sed swapped_pins.sed moved_shape.sed optimistic_hold.awk)

handoff-test: $(HANDOFF_DIR)/handoff.ok $(HANDOFF_BAD_LOGS) $(HANDOFF_BAD_CASES)
	@mkdir -p $(HANDOFF_TEST_DIR)
	$(call handoff_expect_failure,swapped,$(call handoff_corner_check,$(HANDOFF_DIR),slow_1p08V_125C fast_1p32V_m40C),FAIL .* from)
	@sed -e 's/^    LAYER TopMetal1 ;/    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n&/' \
	  $(HANDOFF_DIR)/run/$(DESIGN_TOP).occupied.lef > $(HANDOFF_TEST_DIR)/blocked.lef
	$(call handoff_expect_failure,blocked,$(HANDOFF_ABSTRACT_CHECK) --lef $(HANDOFF_TEST_DIR)/blocked.lef --def $(HANDOFF_DEF),FAIL (shapes on TopMetal2|.*reserved Metal5 tracks under))
	@sed -f tests/cases/handoff_moved_pin.sed $(HANDOFF_DEF) > $(HANDOFF_TEST_DIR)/moved_pin.def
	$(call handoff_expect_failure,moved_abstract,$(HANDOFF_ABSTRACT_CHECK) --lef $(HANDOFF_LEF) --def $(HANDOFF_TEST_DIR)/moved_pin.def,FAIL pin ing_valid of the abstract)
	$(call handoff_expect_failure,moved_gds,$(call handoff_gds_check,$(HANDOFF_TEST_DIR)/moved_pin.def),FAIL pin ing_valid: label)
	$(call handoff_expect_failure,present,$(HANDOFF_SDC_CHECK) --label present --log $(HANDOFF_TEST_DIR)/present.log,not allowed in a handed-off SDC|at_mean_arrival)
	$(call handoff_expect_failure,unmatched,$(HANDOFF_SDC_CHECK) --label unmatched --log $(HANDOFF_TEST_DIR)/unmatched.log,core_reset_n.*not found)
	$(call handoff_expect_failure,unconstrained,$(HANDOFF_SDC_CHECK) --label unconstrained --log $(HANDOFF_TEST_DIR)/unconstrained.log,check_setup: .*(missing set_output_delay|unconstrained))
	$(call handoff_expect_failure,period_from_environment,$(HANDOFF_SDC_CHECK) --label period_from_environment --log $(HANDOFF_TEST_DIR)/period_from_environment.log,read_sdc: .*CORE_PERIOD)
	$(call handoff_expect_failure,no_period,$(PYTHON) flow/handoff.py constraints --sdc constraints/func.sdc \
	  --references $(HANDOFF_DIR)/run/reference_func.log --suffix=_test --output $(HANDOFF_TEST_DIR),func.sdc line [0-9]+: CORE_PERIOD is not given)
	$(call handoff_expect_failure,grade_period,$(PYTHON) flow/handoff.py grades \
	  --grade signoff/$(HANDOFF_FIRST_GRADE).toml=$(GRADE_PERIOD_$(HANDOFF_SECOND_GRADE)) --variable CORE_PERIOD,FAIL signoff/$(HANDOFF_FIRST_GRADE).toml: mode func sets CORE_PERIOD)
	$(call handoff_expect_failure,wrong_corner,$(HANDOFF_MODEL_CHECK) --label wrong_corner --model $(HANDOFF_TEST_DIR)/wrong_corner.log --netlist $(HANDOFF_WRAPPER_DIR)/fast_1p32V_m40C_netlist.log,FAIL .* (setup|hold): model)
	@awk -f tests/cases/handoff_optimistic_hold.awk $(HANDOFF_WRAPPER_DIR)/slow_1p08V_125C_netlist.log > $(HANDOFF_TEST_DIR)/optimistic_hold.log
	$(call handoff_expect_failure,optimistic_hold,$(HANDOFF_MODEL_CHECK) --label optimistic_hold --model $(HANDOFF_WRAPPER_DIR)/slow_1p08V_125C_model.log --netlist $(HANDOFF_TEST_DIR)/optimistic_hold.log,FAIL ing_record.169. hold: the model reads 1[0-9].[0-9] ps better than the netlist .* over the 10 ps bar)
	@awk -f tests/cases/handoff_optimistic_hold.awk $(HANDOFF_SECOND_WRAPPER_DIR)/slow_1p08V_125C_netlist.log > $(HANDOFF_TEST_DIR)/optimistic_hold_second.log
	$(call handoff_expect_failure,optimistic_hold_second,$(HANDOFF_MODEL_CHECK) --label optimistic_hold_second --model $(HANDOFF_SECOND_WRAPPER_DIR)/slow_1p08V_125C_model.log --netlist $(HANDOFF_TEST_DIR)/optimistic_hold_second.log,FAIL ing_record.169. hold: the model reads 1[0-9].[0-9] ps better than the netlist .* over the 10 ps bar)
	@sed -f tests/cases/handoff_swapped_pins.sed $(HANDOFF_PIN_ORDER) > $(HANDOFF_TEST_DIR)/swapped_pins.csv
	$(call handoff_expect_failure,swapped_pins,$(call handoff_interface_check,$(HANDOFF_TEST_DIR)/swapped_pins.csv,$(HANDOFF_LEF)),FAIL pin order row [0-9]+: record .*ing_record.5.* build .*ing_record.6)
	@sed -f tests/cases/handoff_moved_shape.sed $(HANDOFF_LEF) > $(HANDOFF_TEST_DIR)/moved_shape.lef
	$(call handoff_expect_failure,moved_shape,$(call handoff_interface_check,$(HANDOFF_PIN_ORDER),$(HANDOFF_TEST_DIR)/moved_shape.lef),FAIL pin res_valid: abstract SIGNAL Metal3 .* record SIGNAL Metal3)
	$(call handoff_expect_failure,scaled_twice,$(PYTHON) flow/handoff.py spef-corner --input $(call handoff_spef,slow_1p08V_125C) --scale 1.12 --output $(HANDOFF_TEST_DIR)/scaled_twice.spef,C_UNIT 1.12 PF. where the extraction writes)
