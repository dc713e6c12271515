# Read after flow/handoff.mk, whose corner libraries the timer sessions load.
# Sign-off extracts the database without the block's own fill, so these
# runs estimate what the fill does to timing.

.PHONY: fill-timing fill-timing-test

FILL_TIMING_DIR = $(FLOW_BUILD)/fill_timing
FILL_TIMING_SIGNOFF ?= build/signoff/pce/report.json
FILL_TIMING_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_MODES = func shift
FILL_TIMING_KINDS = nofill fill
FILL_TIMING_TIMER = sta -no_splash -threads $(FLOW_THREADS) -exit

# Nets whose capacitance the table lists by name, besides those that gain
# most: both clock ports, the start of the worst setup path and the net
# nearest its capacitance limit.
FILL_TIMING_NETS = core_clk pclk u_vclock.s6_image[24] u_vclock.s8_path_sum[5]

# Arguments: step name, command. The wall time goes to times/NAME.s.
define fill_timing_step
@mkdir -p $(FILL_TIMING_DIR)/times
@start=$$(date +%s%N); $(2); status=$$?; elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  printf '%d.%03d\n' $$((elapsed / 1000)) $$((elapsed % 1000)) > $(FILL_TIMING_DIR)/times/$(1).s; \
  echo "fill-timing: $(1) $$((elapsed / 1000)) s"; exit $$status
endef

fill-timing: $(FILL_TIMING_DIR)/fill_timing.txt

# SOURCE
# The database, DEF, GDS and fill report are copied together and checked
# by content, so that a flow run alongside can't mix two builds.
FILL_TIMING_SOURCE = $(FILL_TIMING_DIR)/source
FILL_TIMING_STAMP = $(FILL_TIMING_SOURCE)/source.sha
FILL_TIMING_SOURCE_FILES = $(DESIGN_TOP).odb $(DESIGN_TOP).def $(DESIGN_TOP).gds fill.json

$(FILL_TIMING_STAMP): FORCE
	@mkdir -p $(@D)
	$(call fill_timing_step,source,(cd $(FINAL_DIR) && sha256sum $(FILL_TIMING_SOURCE_FILES)) > $@.new && \
	  if cmp -s $@.new $@ && (cd $(@D) && sha256sum --quiet -c $(notdir $@) > /dev/null 2>&1); then rm $@.new; else \
	  cp $(addprefix $(FINAL_DIR)/,$(FILL_TIMING_SOURCE_FILES)) $(@D)/ && \
	  (cd $(@D) && sha256sum --quiet -c $(notdir $@).new) && mv $@.new $@ && \
	  echo "fill-timing: source copied from $(FINAL_DIR)"; fi)

$(addprefix $(FILL_TIMING_SOURCE)/,$(FILL_TIMING_SOURCE_FILES)): $(FILL_TIMING_STAMP) ;

# FILL SHAPES
FILL_TIMING_SHAPES = $(FILL_TIMING_DIR)/shapes.txt
FILL_TIMING_SHAPE_SUMMARY = $(FILL_TIMING_DIR)/shapes.json

$(FILL_TIMING_SHAPES) $(FILL_TIMING_SHAPE_SUMMARY) &: $(FILL_TIMING_STAMP) flow/fill_shapes.py flow/fill.py
	$(call fill_timing_step,shapes,$(KLAYOUT_PYTHON) flow/fill_shapes.py --gds $(FILL_TIMING_SOURCE)/$(DESIGN_TOP).gds \
	  --def $(FILL_TIMING_SOURCE)/$(DESIGN_TOP).def --top $(DESIGN_TOP) --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --layer-map $(LAYER_MAP) --fill-report $(FILL_TIMING_SOURCE)/fill.json \
	  --output $(FILL_TIMING_SHAPES) --summary $(FILL_TIMING_SHAPE_SUMMARY) > $(FILL_TIMING_DIR)/shapes.log 2>&1 \
	  || { cat $(FILL_TIMING_DIR)/shapes.log; exit 1; })
	@grep '^fill shapes:' $(FILL_TIMING_DIR)/shapes.log

# DATABASE WITH FILL
FILL_TIMING_DB_nofill = $(FILL_TIMING_SOURCE)/$(DESIGN_TOP).odb
FILL_TIMING_DB_fill = $(FILL_TIMING_DIR)/fill/$(DESIGN_TOP).odb

$(FILL_TIMING_DB_fill): $(FILL_TIMING_SHAPES) $(FILL_TIMING_STAMP) flow/fill_timing.tcl
	@mkdir -p $(@D)
	$(call fill_timing_step,insert,FILL_TIMING_TASK=insert FILL_TIMING_DB=$(FILL_TIMING_DB_nofill) \
	  FILL_TIMING_SHAPES=$(FILL_TIMING_SHAPES) FILL_TIMING_OUTPUT=$@ \
	  $(ROUTER_RUN) $(@D)/insert.log flow/fill_timing.tcl > /dev/null || { tail -5 $(@D)/insert.log; exit 1; })
	@grep '^fill-timing:' $(@D)/insert.log

# EXTRACTION
# Both databases are extracted in the router by one script with the kit's
# rules, as the hand-off extracts its parasitics.
define fill_timing_extraction
$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v &: $(FILL_TIMING_DB_$(1)) flow/fill_timing.tcl
	@mkdir -p $$(@D)
	$$(call fill_timing_step,extract_$(1),FILL_TIMING_TASK=extract FILL_TIMING_DB=$(FILL_TIMING_DB_$(1)) \
	  FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef FILL_TIMING_NETLIST=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v \
	  $(ROUTER_RUN) $(FILL_TIMING_DIR)/$(1)/extract.log flow/fill_timing.tcl > /dev/null \
	  || { tail -5 $(FILL_TIMING_DIR)/$(1)/extract.log; exit 1; })
endef

$(foreach kind,$(FILL_TIMING_KINDS),$(eval $(call fill_timing_extraction,$(kind))))

FILL_TIMING_CAPACITANCE = $(FILL_TIMING_DIR)/capacitance.json

$(FILL_TIMING_CAPACITANCE): $(foreach kind,$(FILL_TIMING_KINDS),$(FILL_TIMING_DIR)/$(kind)/$(DESIGN_TOP).spef) flow/fill_timing.py
	$(call fill_timing_step,capacitance,$(PYTHON) flow/fill_timing.py capacitance \
	  --nofill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef --fill $(FILL_TIMING_DIR)/fill/$(DESIGN_TOP).spef \
	  $(foreach net,$(FILL_TIMING_NETS),--net '$(net)') --output $@)

# SIGN-OFF PATHS
# The worst setup and hold path that sign-off names for each mode and
# corner is timed in every session as well.
FILL_TIMING_REFERENCES = $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(FILL_TIMING_DIR)/references/$(mode)_$(corner).paths))

$(FILL_TIMING_REFERENCES) &: $(FILL_TIMING_SIGNOFF) flow/fill_timing.py
	$(PYTHON) flow/fill_timing.py references --signoff $(FILL_TIMING_SIGNOFF) $(addprefix --mode ,$(FILL_TIMING_MODES)) \
	  $(addprefix --corner ,$(FILL_TIMING_CORNERS)) --output $(FILL_TIMING_DIR)/references

# TIMER SESSIONS
# One session per run, with one corner's libraries and one mode's SDC.
# Arguments: kind, mode, corner.
define fill_timing_session
$(FILL_TIMING_DIR)/sta/$(1)_$(2)_$(3).log: $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v \
    $(FILL_TIMING_DIR)/references/$(2)_$(3).paths constraints/$(2).sdc flow/fill_timing_sta.tcl
	@mkdir -p $$(@D)
	$$(call fill_timing_step,sta_$(1)_$(2)_$(3),FILL_TIMING_LIBS="$(HANDOFF_LIBS_$(3))" \
	  FILL_TIMING_NETLIST=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef \
	  FILL_TIMING_SDC=constraints/$(2).sdc FILL_TIMING_REFERENCES=$(FILL_TIMING_DIR)/references/$(2)_$(3).paths \
	  FILL_TIMING_OUTPUT=$$@ $(FILL_TIMING_TIMER) flow/fill_timing_sta.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; })
endef

$(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(eval $(call fill_timing_session,$(kind),$(mode),$(corner))))))

FILL_TIMING_LOGS = $(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),\
  $(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_DIR)/sta/$(kind)_$(mode)_$(corner).log)))

# TABLE
# The table fails on a session that did not finish, a missing or unparsed
# line, negative slack with fill, or a fill copy without fill.
FILL_TIMING_INPUTS = $(FILL_TIMING_LOGS) $(FILL_TIMING_SHAPE_SUMMARY) $(FILL_TIMING_CAPACITANCE) \
  $(foreach kind,$(FILL_TIMING_KINDS),$(FILL_TIMING_DIR)/$(kind)/$(DESIGN_TOP).spef) $(FILL_TIMING_SIGNOFF)

FILL_TIMING_TABLE = $(PYTHON) flow/fill_timing.py table \
  $(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
    --run $(kind):$(mode):$(corner)=$(FILL_TIMING_DIR)/sta/$(kind)_$(mode)_$(corner).log))) \
  $(foreach kind,$(FILL_TIMING_KINDS),--extract $(kind)=$(FILL_TIMING_DIR)/$(kind)/extract.log \
    --spef $(kind)=$(FILL_TIMING_DIR)/$(kind)/$(DESIGN_TOP).spef) \
  --shapes $(FILL_TIMING_SHAPE_SUMMARY) --capacitance $(FILL_TIMING_CAPACITANCE) --signoff $(FILL_TIMING_SIGNOFF) \
  --times $(FILL_TIMING_DIR)/times

$(FILL_TIMING_DIR)/fill_timing.txt: $(FILL_TIMING_INPUTS) flow/fill_timing.py
	$(FILL_TIMING_TABLE) --output $@

# CHECKS ON BAD INPUTS
# Each must make the table or the capacitance comparison fail, and for its
# own reason: a fill run with negative setup slack, a session that stopped
# before its end, one without its hold line, one with a line cut short, the
# extraction log of a copy without fill, and the SPEF without fill given as
# the one with fill.
FILL_TIMING_TEST = $(FILL_TIMING_DIR)/test
FILL_TIMING_BAD_RUN = $(FILL_TIMING_DIR)/sta/fill_func_slow_1p08V_125C.log

# Arguments: name, command, pattern that its output must hold.
define fill_timing_expect_failure
@if $(2) > $(FILL_TIMING_TEST)/$(1).txt 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
@grep -q -E '$(3)' $(FILL_TIMING_TEST)/$(1).txt \
  || { tail -5 $(FILL_TIMING_TEST)/$(1).txt; echo "$(1): the check failed, but not on the bad input"; exit 1; }
@grep -m1 -E '$(3)' $(FILL_TIMING_TEST)/$(1).txt; echo "$(1): caught"
endef

# Arguments: file to take out of the table's inputs, bad input in its place.
fill_timing_table_with = $(subst =$(1) ,=$(2) ,$(FILL_TIMING_TABLE) ) --output $(FILL_TIMING_TEST)/fill_timing.txt

fill-timing-test: $(FILL_TIMING_INPUTS) $(wildcard tests/cases/fill_timing_*)
	@mkdir -p $(FILL_TIMING_TEST)
	$(call fill_timing_expect_failure,negative,$(call fill_timing_table_with,$(FILL_TIMING_BAD_RUN),tests/cases/fill_timing_negative.log),setup slack with fill is negative)
	$(call fill_timing_expect_failure,stopped,$(call fill_timing_table_with,$(FILL_TIMING_BAD_RUN),tests/cases/fill_timing_stopped.log),no done section)
	$(call fill_timing_expect_failure,no_hold,$(call fill_timing_table_with,$(FILL_TIMING_BAD_RUN),tests/cases/fill_timing_no_hold.log),no hold section)
	$(call fill_timing_expect_failure,cut,$(call fill_timing_table_with,$(FILL_TIMING_BAD_RUN),tests/cases/fill_timing_cut.log),cannot parse)
	$(call fill_timing_expect_failure,no_fill,$(call fill_timing_table_with,$(FILL_TIMING_DIR)/fill/extract.log,tests/cases/fill_timing_no_fill.log),fill copy holds no fill)
	$(call fill_timing_expect_failure,same_spef,$(PYTHON) flow/fill_timing.py capacitance \
	  --nofill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef --fill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef \
	  --output $(FILL_TIMING_TEST)/capacitance.json,did not rise with fill)

# Every run keeps to the flow's thread count, so the sessions go one at a
# time even under make -j.
.NOTPARALLEL: $(FILL_TIMING_DIR)/fill_timing.txt $(FILL_TIMING_CAPACITANCE) fill-timing-test
