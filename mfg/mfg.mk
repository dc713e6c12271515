MFG_PYTHON ?= $(or $(PYTHON_EXE),python3)
MFG_KIT ?= $(PDK_ROOT)/ihp-sg13g2
MFG_OUT ?= build/kit
MFG_MACROS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
MFG_MIN_ROUTING_LAYER ?= $(or $(MIN_ROUTING_LAYER),Metal2)
MFG_MAX_ROUTING_LAYER ?= $(or $(MAX_ROUTING_LAYER),Metal5)
MFG_DEF ?= build/flow/final/pce_top.def
MFG_GDS ?= build/flow/final/pce_top.gds
MFG_REPORTS = build/mfg

MFG_CELL_LEFS = $(MFG_OUT)/lef/sg13g2_tech.lef $(MFG_OUT)/lef/sg13g2_stdcell.lef
MFG_LEFS = $(MFG_CELL_LEFS) $(foreach macro,$(MFG_MACROS),$(MFG_OUT)/lef/$(macro).lef)

.PHONY: mfg-apply mfg-check mfg-test

# RULES INTO THE KIT COPY
mfg-apply: $(MFG_OUT)/mfg/rules.json

$(MFG_OUT)/mfg/rules.json: mfg/apply_rules.py mfg/mfg.mk
	$(MFG_PYTHON) mfg/apply_rules.py --kit $(MFG_KIT) --out $(MFG_OUT) \
	  $(addprefix --macro ,$(MFG_MACROS)) \
	  --min-routing-layer $(MFG_MIN_ROUTING_LAYER) --max-routing-layer $(MFG_MAX_ROUTING_LAYER)

# CHECK OF A LAYOUT
# The routed DEF and the merged GDS with its fill are checked together. A
# missing layout fails, so that a check that cannot run never passes.
mfg-check: mfg-apply
	@mkdir -p $(MFG_REPORTS)
	@test -f $(MFG_DEF) || { echo "mfg-check: no layout at $(MFG_DEF)"; echo "MFG FAIL"; exit 1; }
	@test -f $(MFG_GDS) || { echo "mfg-check: no GDS at $(MFG_GDS)"; echo "MFG FAIL"; exit 1; }
	@$(MFG_PYTHON) mfg/check_rules.py $(MFG_DEF) --gds $(MFG_GDS) $(addprefix --lef ,$(MFG_LEFS)) \
	  --report $(MFG_REPORTS)/check.json > $(MFG_REPORTS)/check.log; \
	  status=$$?; cat $(MFG_REPORTS)/check.log; exit $$status

# CHECK OF THE CHECK
# The clean case must pass, every other case must fail on each of its rules
# (joined by +), and a missing layout must stop the check rather than pass
# it. The GDS cases are streamed as the flow streams the block, the clean one
# with the block's fill. Their rails lie on multiples of 1.26 um, so their
# reserved tracks start at 0.63 um. The clean case streamed with its fill
# drawn for tracks 20 nm higher puts drawn Metal5 strips 0.22 um from a chip
# wire, inside the wide-metal spacing but outside the plain one.
MFG_FAILING_CASES = \
  wide_stripe:M5.e \
  via_array:M5.e \
  reserved_track:reserved_track \
  unpadded:padding \
  topmetal2:chip_layers \
  trunk_unrouted:trunk_routed \
  trunk_narrow:trunk_width \
  trunk_metal3:trunk_layers \
  trunk_track:M5.b+M5.e

MFG_GDS_FAILING_CASES = \
  topmetal2:gds_chip_layers \
  fill_track:gds_reserved_track \
  fill_near:gds_M5Fil.c

MFG_TEST_RUN = $(MFG_PYTHON) mfg/check_rules.py $(addprefix --lef ,$(MFG_CELL_LEFS))
MFG_TEST_STREAM = $(MFG_PYTHON) flow/gds.py --top mfg_case $(addprefix --lef ,$(MFG_CELL_LEFS)) \
  --gds $(MFG_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  --layer-map $(MFG_KIT)/libs.tech/klayout/tech/sg13g2.map
MFG_TEST_FILL = --fill --mfg-rules $(MFG_OUT)/mfg/rules.json --reserved-offset 0.63

mfg-test: mfg-apply
	@mkdir -p $(MFG_REPORTS)/test
	@passed=0; failed=0; \
	verdict() { \
	  if [ "$$1" = yes ]; then passed=$$((passed + 1)); echo "mfg-test: $$2"; \
	  else failed=$$((failed + 1)); cat $(MFG_REPORTS)/test/$$3.log; echo "mfg-test: NOT $$2"; fi; }; \
	$(MFG_TEST_RUN) tests/cases/mfg_clean.def > $(MFG_REPORTS)/test/clean.log; \
	verdict "$$([ $$? -eq 0 ] && echo yes)" "clean passes" clean; \
	failed_on() { \
	  [ $$1 -eq 1 ] || return 1; \
	  for rule in $$(echo $$2 | tr + ' '); do grep -q "^FAIL  $$rule " $$3 || return 1; done; }; \
	for case in $(MFG_FAILING_CASES); do \
	  name=$${case%%:*}; rules=$${case#*:}; \
	  $(MFG_TEST_RUN) tests/cases/mfg_$$name.def > $(MFG_REPORTS)/test/$$name.log; status=$$?; \
	  verdict "$$(failed_on $$status $$rules $(MFG_REPORTS)/test/$$name.log && echo yes)" \
	    "$$name fails on $$rules" $$name; \
	done; \
	$(MFG_TEST_STREAM) --def tests/cases/mfg_clean.def $(MFG_TEST_FILL) \
	  --output $(MFG_REPORTS)/test/clean.gds > $(MFG_REPORTS)/test/clean_gds.log 2>&1 && \
	  $(MFG_TEST_RUN) tests/cases/mfg_clean.def --gds $(MFG_REPORTS)/test/clean.gds >> $(MFG_REPORTS)/test/clean_gds.log; \
	verdict "$$([ $$? -eq 0 ] && echo yes)" "clean GDS with fill passes" clean_gds; \
	for case in $(MFG_GDS_FAILING_CASES); do \
	  name=$${case%%:*}; rules=$${case#*:}; \
	  $(MFG_TEST_STREAM) --def tests/cases/mfg_$$name.def \
	    --output $(MFG_REPORTS)/test/$$name.gds > $(MFG_REPORTS)/test/$${name}_gds.log 2>&1; \
	  $(MFG_TEST_RUN) tests/cases/mfg_$$name.def --gds $(MFG_REPORTS)/test/$$name.gds \
	    >> $(MFG_REPORTS)/test/$${name}_gds.log; status=$$?; \
	  verdict "$$(failed_on $$status $$rules $(MFG_REPORTS)/test/$${name}_gds.log && echo yes)" \
	    "$$name GDS fails on $$rules" $${name}_gds; \
	done; \
	$(MFG_TEST_STREAM) --def tests/cases/mfg_clean.def $(MFG_TEST_FILL) --reserved-offset 0.65 \
	  --output $(MFG_REPORTS)/test/strip_offset.gds > $(MFG_REPORTS)/test/strip_offset_gds.log 2>&1; \
	$(MFG_TEST_RUN) tests/cases/mfg_clean.def --gds $(MFG_REPORTS)/test/strip_offset.gds \
	  >> $(MFG_REPORTS)/test/strip_offset_gds.log; status=$$?; \
	verdict "$$(failed_on $$status gds_M5.e $(MFG_REPORTS)/test/strip_offset_gds.log && echo yes)" \
	  "strips drawn for tracks 20 nm off fail on gds_M5.e" strip_offset_gds; \
	$(MFG_TEST_RUN) --reserved-offset 0.21 tests/cases/mfg_clean.def > $(MFG_REPORTS)/test/offset.log; \
	status=$$?; \
	verdict "$$([ $$status -eq 1 ] && grep -q "^FAIL  rail_phase " $(MFG_REPORTS)/test/offset.log && echo yes)" \
	  "a reserved phase off the rails fails on rail_phase" offset; \
	$(MFG_TEST_RUN) $(MFG_REPORTS)/test/absent.def > $(MFG_REPORTS)/test/absent.log; status=$$?; \
	verdict "$$([ $$status -eq 2 ] && grep -q "^MFG FAIL" $(MFG_REPORTS)/test/absent.log && echo yes)" \
	  "a missing layout stops the check" absent; \
	$(MFG_TEST_RUN) tests/cases/mfg_clean.def --gds $(MFG_REPORTS)/test/absent.gds \
	  > $(MFG_REPORTS)/test/absent_gds.log; status=$$?; \
	verdict "$$([ $$status -eq 2 ] && grep -q "^MFG FAIL" $(MFG_REPORTS)/test/absent_gds.log && echo yes)" \
	  "a missing GDS stops the check" absent_gds; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
