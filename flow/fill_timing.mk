# Read after flow/handoff.mk, whose corner libraries the timer sessions load.
# Sign-off extracts the database without the block's own fill, so these
# runs estimate what the fill does to timing at sign-off's RC corners.

.PHONY: fill-timing fill-timing-test

# SPEED GRADE
# The estimate times the block at CORE_PERIOD, against the sign-off report
# of that period (FILL_TIMING_SIGNOFF), each grade in a folder of its own.
# By default both follow the grade whose period CORE_PERIOD is.
FILL_TIMING_GRADE = $(firstword $(foreach grade,$(GRADES),$(if $(filter $(CORE_PERIOD),$(GRADE_PERIOD_$(grade))),$(grade))))
FILL_TIMING_DIR ?= $(FLOW_BUILD)/fill_timing$(GRADE_SUFFIX_$(FILL_TIMING_GRADE))
FILL_TIMING_SIGNOFF ?= build/signoff/$(FILL_TIMING_GRADE)/report.json
FILL_TIMING_PERIOD = func:$(CORE_CLOCK_PORT)=$(CORE_PERIOD)
FILL_TIMING_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_MODES = func shift
FILL_TIMING_KINDS = nofill fill
FILL_TIMING_TIMER = sta -no_splash -threads $(FLOW_THREADS) -exit
FILL_TIMING_LIMIT_PINS = 5

# SIGN-OFF PARASITICS
# Sign-off extracts once at nominal RC and writes each corner's SPEF with
# its own capacitance unit (max RC at the slow corner, min RC at the fast
# one). Each run here takes that unit from sign-off's SPEF of its corner.
FILL_TIMING_SIGNOFF_SPEF_DIR = $(dir $(FILL_TIMING_SIGNOFF))parasitics

# Ohm a cut, as sign-off sets them before its extraction.
FILL_TIMING_CUT_RESISTANCE = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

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
# rules, as the hand-off extracts its parasitics, and with sign-off's via
# resistances. The file of those resistances changes only with them.
FILL_TIMING_CUTS = $(FILL_TIMING_DIR)/cut_resistance.txt

$(FILL_TIMING_CUTS): FORCE
	@mkdir -p $(@D)
	@echo '$(FILL_TIMING_CUT_RESISTANCE)' | cmp -s - $@ || echo '$(FILL_TIMING_CUT_RESISTANCE)' > $@

# The period and the sign-off report, rewritten only when either changes,
# so that the sign-off paths and the timer sessions follow them.
FILL_TIMING_GRADE_FILE = $(FILL_TIMING_DIR)/grade.txt

$(FILL_TIMING_GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@echo 'CORE_PERIOD $(CORE_PERIOD) sign-off $(FILL_TIMING_SIGNOFF)' | cmp -s - $@ \
	  || echo 'CORE_PERIOD $(CORE_PERIOD) sign-off $(FILL_TIMING_SIGNOFF)' > $@

define fill_timing_extraction
$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v &: $(FILL_TIMING_DB_$(1)) flow/fill_timing.tcl \
    $(FILL_TIMING_CUTS)
	@mkdir -p $$(@D)
	$$(call fill_timing_step,extract_$(1),FILL_TIMING_TASK=extract FILL_TIMING_DB=$(FILL_TIMING_DB_$(1)) \
	  FILL_TIMING_CUT_RESISTANCE="$(FILL_TIMING_CUT_RESISTANCE)" \
	  FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef FILL_TIMING_NETLIST=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v \
	  $(ROUTER_RUN) $(FILL_TIMING_DIR)/$(1)/extract.log flow/fill_timing.tcl > /dev/null \
	  || { tail -5 $(FILL_TIMING_DIR)/$(1)/extract.log; exit 1; })
endef

$(foreach kind,$(FILL_TIMING_KINDS),$(eval $(call fill_timing_extraction,$(kind))))

# CORNER PARASITICS
# Arguments: kind, corner.
define fill_timing_corner_spef
$(FILL_TIMING_DIR)/$(1)/$(2).spef: $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef $(FILL_TIMING_SIGNOFF_SPEF_DIR)/$(2).spef \
    flow/fill_timing.py
	$(PYTHON) flow/fill_timing.py corner --spef $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).spef \
	  --signoff-spef $(FILL_TIMING_SIGNOFF_SPEF_DIR)/$(2).spef --output $$@
endef

$(foreach kind,$(FILL_TIMING_KINDS),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(eval $(call fill_timing_corner_spef,$(kind),$(corner)))))

FILL_TIMING_CAPACITANCE = $(FILL_TIMING_DIR)/capacitance.json

# Sign-off's typical SPEF is at nominal RC, as the extractions here are.
FILL_TIMING_NOMINAL_SPEF = $(FILL_TIMING_SIGNOFF_SPEF_DIR)/typ_1p20V_25C.spef

$(FILL_TIMING_CAPACITANCE): $(foreach kind,$(FILL_TIMING_KINDS),$(FILL_TIMING_DIR)/$(kind)/$(DESIGN_TOP).spef) \
    $(FILL_TIMING_NOMINAL_SPEF) flow/fill_timing.py
	$(call fill_timing_step,capacitance,$(PYTHON) flow/fill_timing.py capacitance \
	  --nofill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef --fill $(FILL_TIMING_DIR)/fill/$(DESIGN_TOP).spef \
	  --signoff-spef $(FILL_TIMING_NOMINAL_SPEF) \
	  $(foreach net,$(FILL_TIMING_NETS),--net '$(net)') --output $@)

# SIGN-OFF PATHS
# The worst setup and hold path that sign-off names for each mode and
# corner is timed in every session as well.
FILL_TIMING_REFERENCES = $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(FILL_TIMING_DIR)/references/$(mode)_$(corner).paths))

$(FILL_TIMING_REFERENCES) &: $(FILL_TIMING_SIGNOFF) $(FILL_TIMING_GRADE_FILE) flow/fill_timing.py
	$(PYTHON) flow/fill_timing.py references --signoff $(FILL_TIMING_SIGNOFF) $(addprefix --mode ,$(FILL_TIMING_MODES)) \
	  $(addprefix --corner ,$(FILL_TIMING_CORNERS)) --output $(FILL_TIMING_DIR)/references

# TIMER SESSIONS
# One session per run, with one corner's libraries and parasitics and one
# mode's SDC at CORE_PERIOD. Arguments: kind, mode, corner.
define fill_timing_session
$(FILL_TIMING_DIR)/sta/$(1)_$(2)_$(3).log: $(FILL_TIMING_DIR)/$(1)/$(3).spef $(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v \
    $(FILL_TIMING_DIR)/references/$(2)_$(3).paths constraints/$(2).sdc $(FILL_TIMING_GRADE_FILE) flow/fill_timing_sta.tcl
	@mkdir -p $$(@D)
	$$(call fill_timing_step,sta_$(1)_$(2)_$(3),CORE_PERIOD=$(CORE_PERIOD) FILL_TIMING_LIBS="$(HANDOFF_LIBS_$(3))" \
	  FILL_TIMING_NETLIST=$(FILL_TIMING_DIR)/$(1)/$(DESIGN_TOP).v FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/$(1)/$(3).spef \
	  FILL_TIMING_SDC=constraints/$(2).sdc FILL_TIMING_REFERENCES=$(FILL_TIMING_DIR)/references/$(2)_$(3).paths \
	  FILL_TIMING_LIMIT_PINS=$(FILL_TIMING_LIMIT_PINS) \
	  FILL_TIMING_OUTPUT=$$@ $(FILL_TIMING_TIMER) flow/fill_timing_sta.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; })
endef

$(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(eval $(call fill_timing_session,$(kind),$(mode),$(corner))))))

FILL_TIMING_LOGS = $(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),\
  $(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_DIR)/sta/$(kind)_$(mode)_$(corner).log)))

# TABLE
# The table fails on a session that did not finish, a missing or unparsed
# line, a run not at sign-off's RC or via resistance, a run or a sign-off
# report at another period, negative slack with fill, a pin over its slew
# or capacitance limit with fill, a fanout that changed, or a fill copy
# without fill.
FILL_TIMING_SIGNOFF_SPEFS = $(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_SIGNOFF_SPEF_DIR)/$(corner).spef)
FILL_TIMING_INPUTS = $(FILL_TIMING_LOGS) $(FILL_TIMING_SHAPE_SUMMARY) $(FILL_TIMING_CAPACITANCE) \
  $(foreach kind,$(FILL_TIMING_KINDS),$(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_DIR)/$(kind)/$(corner).spef)) \
  $(FILL_TIMING_SIGNOFF) $(FILL_TIMING_SIGNOFF_SPEFS)

FILL_TIMING_TABLE = $(PYTHON) flow/fill_timing.py table \
  $(foreach kind,$(FILL_TIMING_KINDS),$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
    --run $(kind):$(mode):$(corner)=$(FILL_TIMING_DIR)/sta/$(kind)_$(mode)_$(corner).log))) \
  $(foreach kind,$(FILL_TIMING_KINDS),--extract $(kind)=$(FILL_TIMING_DIR)/$(kind)/extract.log \
    $(foreach corner,$(FILL_TIMING_CORNERS),--spef $(kind):$(corner)=$(FILL_TIMING_DIR)/$(kind)/$(corner).spef)) \
  $(foreach corner,$(FILL_TIMING_CORNERS),--signoff-spef $(corner)=$(FILL_TIMING_SIGNOFF_SPEF_DIR)/$(corner).spef) \
  --cut-resistance "$(FILL_TIMING_CUT_RESISTANCE)" \
  --shapes $(FILL_TIMING_SHAPE_SUMMARY) --capacitance $(FILL_TIMING_CAPACITANCE) --signoff $(FILL_TIMING_SIGNOFF) \
  --period $(FILL_TIMING_PERIOD) --times $(FILL_TIMING_DIR)/times

$(FILL_TIMING_DIR)/fill_timing.txt: $(FILL_TIMING_INPUTS) $(FILL_TIMING_GRADE_FILE) flow/fill_timing.py
	$(FILL_TIMING_TABLE) --output $@

# CHECKS ON BAD INPUTS
# Each must make the table, the capacitance comparison or the corner copy
# fail, and for its own reason. A bad timer log stands in for the fill run
# at func slow or func fast, and its pattern names that run, because the
# real logs may fail a check of their own.
FILL_TIMING_TEST = $(FILL_TIMING_DIR)/test
FILL_TIMING_SLOW_RUN = $(FILL_TIMING_DIR)/sta/fill_func_slow_1p08V_125C.log
FILL_TIMING_FAST_RUN = $(FILL_TIMING_DIR)/sta/fill_func_fast_1p32V_m40C.log
FILL_TIMING_FILL_EXTRACTION = $(FILL_TIMING_DIR)/fill/extract.log

# Arguments: name, command, pattern that its output must hold.
define fill_timing_expect_failure
@if $(2) > $(FILL_TIMING_TEST)/$(1).txt 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
@grep -q -E '$(3)' $(FILL_TIMING_TEST)/$(1).txt \
  || { tail -5 $(FILL_TIMING_TEST)/$(1).txt; echo "$(1): the check failed, but not on the bad input"; exit 1; }
@grep -m1 -E '$(3)' $(FILL_TIMING_TEST)/$(1).txt; echo "$(1): caught"
endef

# Arguments: file to take out of the table's inputs, bad input in its place.
fill_timing_table_with = $(subst =$(1) ,=$(2) ,$(FILL_TIMING_TABLE) ) --output $(FILL_TIMING_TEST)/fill_timing.txt

# Arguments: name, file to take out, pattern.
fill_timing_bad_table = $(call fill_timing_expect_failure,$(1),$(call fill_timing_table_with,$(2),tests/cases/fill_timing_$(1).log),$(3))

# A run at another period is the real run with its period doubled by
# tests/cases/fill_timing_period.awk, and a sign-off of another period is
# the real report with its period changed by tests/cases/fill_timing_signoff_period.sed,
# so that both fail at either grade.
FILL_TIMING_OTHER_SIGNOFF = $(FILL_TIMING_TEST)/signoff_period.json

fill-timing-test: $(FILL_TIMING_INPUTS) $(wildcard tests/cases/fill_timing_*)
	@mkdir -p $(FILL_TIMING_TEST)
	$(call fill_timing_bad_table,negative,$(FILL_TIMING_SLOW_RUN),setup slack with fill is negative at func slow_1p08V_125C)
	$(call fill_timing_bad_table,estimate,$(FILL_TIMING_FAST_RUN),estimated hold slack with fill is negative at func fast_1p32V_m40C)
	$(call fill_timing_bad_table,cap_over,$(FILL_TIMING_FAST_RUN),capacitance limit broken with fill at func fast_1p32V_m40C)
	$(call fill_timing_bad_table,slew_over,$(FILL_TIMING_FAST_RUN),slew limit broken with fill at func fast_1p32V_m40C)
	$(call fill_timing_bad_table,miscount,$(FILL_TIMING_FAST_RUN),fill func fast_1p32V_m40C: 0 pins over the slew limit)
	$(call fill_timing_bad_table,fanout,$(FILL_TIMING_FAST_RUN),fanout changed with fill at func fast_1p32V_m40C)
	$(call fill_timing_bad_table,no_limits,$(FILL_TIMING_FAST_RUN),no capacitance limit section)
	$(call fill_timing_bad_table,nominal,$(FILL_TIMING_SLOW_RUN),fill func slow_1p08V_125C: timed at C_UNIT 1 PF)
	$(call fill_timing_bad_table,stopped,$(FILL_TIMING_SLOW_RUN),no done section)
	$(call fill_timing_bad_table,no_hold,$(FILL_TIMING_SLOW_RUN),no hold section)
	$(call fill_timing_bad_table,cut,$(FILL_TIMING_SLOW_RUN),cannot parse)
	$(call fill_timing_bad_table,no_fill,$(FILL_TIMING_FILL_EXTRACTION),fill copy holds no fill)
	$(call fill_timing_bad_table,cuts,$(FILL_TIMING_FILL_EXTRACTION),fill extraction: cut resistance of Via1)
	@awk -f tests/cases/fill_timing_period.awk $(FILL_TIMING_SLOW_RUN) > $(FILL_TIMING_TEST)/period.log
	$(call fill_timing_expect_failure,period,$(call fill_timing_table_with,$(FILL_TIMING_SLOW_RUN),$(FILL_TIMING_TEST)/period.log),fill func slow_1p08V_125C: $(CORE_CLOCK_PORT) timed at a period of [0-9.]+ ns. where the estimate is at $(CORE_PERIOD) ns)
	@sed -f tests/cases/fill_timing_signoff_period.sed $(FILL_TIMING_SIGNOFF) > $(FILL_TIMING_OTHER_SIGNOFF)
	@! cmp -s $(FILL_TIMING_SIGNOFF) $(FILL_TIMING_OTHER_SIGNOFF) || { echo "tests/cases/fill_timing_signoff_period.sed changed nothing"; exit 1; }
	$(call fill_timing_expect_failure,signoff_period,$(subst --signoff $(FILL_TIMING_SIGNOFF) ,--signoff $(FILL_TIMING_OTHER_SIGNOFF) ,$(FILL_TIMING_TABLE) ) \
	  --output $(FILL_TIMING_TEST)/fill_timing.txt,sign-off report $(FILL_TIMING_OTHER_SIGNOFF) is at a $(CORE_CLOCK_PORT) period of [0-9.]+ ns)
	$(call fill_timing_expect_failure,same_spef,$(PYTHON) flow/fill_timing.py capacitance \
	  --nofill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef --fill $(FILL_TIMING_DIR)/nofill/$(DESIGN_TOP).spef \
	  --signoff-spef $(FILL_TIMING_NOMINAL_SPEF) --output $(FILL_TIMING_TEST)/capacitance.json,did not rise with fill)
	$(call fill_timing_expect_failure,scaled_twice,$(PYTHON) flow/fill_timing.py corner \
	  --spef $(FILL_TIMING_DIR)/fill/slow_1p08V_125C.spef --signoff-spef $(FILL_TIMING_SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef \
	  --output $(FILL_TIMING_TEST)/scaled_twice.spef,is not at nominal RC)

# Every run keeps to the flow's thread count, so the sessions go one at a
# time even under make -j.
.NOTPARALLEL: $(FILL_TIMING_DIR)/fill_timing.txt $(FILL_TIMING_CAPACITANCE) fill-timing-test
