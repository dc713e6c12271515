GDS_COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_COMPARE_KIT ?= $(PDK_ROOT)/ihp-sg13g2
GDS_COMPARE_TOP ?= $(or $(DESIGN_TOP),pce_top)
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE_REPORT ?= $(or $(CHECKS_BUILD),build/checks)/gds_base_compare.txt
GDS_COMPARE_SCRATCH ?= $(or $(CHECKS_BUILD),build/checks)/gds_compare

GDS_COMPARE_RUN = $(GDS_COMPARE_PYTHON) scripts/gds_base_compare.py --top $(GDS_COMPARE_TOP) \
  --kit $(GDS_COMPARE_KIT) --threads $(GDS_COMPARE_THREADS)

.PHONY: gds-base-compare gds-base-compare-test

# BASE LAYERS OF AN ECO
# Every layer outside the metal stack, and every placement of a standard
# cell or macro, must be the same in the ECO as in the base. A missing file
# fails the check.
BASE_GDS ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
ECO_GDS ?= $(FLOW_BUILD)/eco/final/$(DESIGN_TOP).gds

gds-base-compare:
	@mkdir -p $(dir $(GDS_COMPARE_REPORT))
	@$(GDS_COMPARE_RUN) $(BASE_GDS) $(ECO_GDS) > $(GDS_COMPARE_REPORT); \
	  status=$$?; cat $(GDS_COMPARE_REPORT); exit $$status

# CHECK OF THE CHECK
# The GDS must pass against itself and against a copy changed in metal
# alone. A copy with one spare moved by one site (a logic cell when the GDS
# has no spares) must fail on the layers that the moved cell draws and on
# the instance list. A missing file, top cell or kit layer map must stop the
# check rather than pass it.
GDS ?= $(BASE_GDS)
GDS_COMPARE_CASE = $(GDS_COMPARE_PYTHON) tests/cases/gds_spare_moved.py --top $(GDS_COMPARE_TOP) --kit $(GDS_COMPARE_KIT)

gds-base-compare-test:
	@test -f "$(GDS)" || { echo "gds-base-compare-test: no GDS at '$(GDS)'"; exit 1; }
	@mkdir -p $(GDS_COMPARE_SCRATCH)
	@$(GDS_COMPARE_CASE) $(GDS) $(GDS_COMPARE_SCRATCH)/moved.gds > $(GDS_COMPARE_SCRATCH)/moved_case.txt; \
	  status=$$?; cat $(GDS_COMPARE_SCRATCH)/moved_case.txt; exit $$status
	@$(GDS_COMPARE_CASE) --metal $(GDS) $(GDS_COMPARE_SCRATCH)/metal.gds > $(GDS_COMPARE_SCRATCH)/metal_case.txt; \
	  status=$$?; cat $(GDS_COMPARE_SCRATCH)/metal_case.txt; exit $$status
	@for case in "self|$(GDS)" "metal|$(GDS_COMPARE_SCRATCH)/metal.gds"; do \
	  name=$${case%%|*}; log=$(GDS_COMPARE_SCRATCH)/$$name.txt; \
	  $(GDS_COMPARE_RUN) $(GDS) $${case#*|} > $$log; status=$$?; cat $$log; \
	  if [ $$status -eq 0 ] && grep -qx 'BASE LAYERS PASS' $$log; then \
	    echo "gds-base-compare-test: $$name case passes"; \
	  else \
	    echo "gds-base-compare-test: $$name case did not pass ($$log)"; exit 1; \
	  fi; \
	done
	@log=$(GDS_COMPARE_SCRATCH)/moved.txt; \
	  $(GDS_COMPARE_RUN) $(GDS) $(GDS_COMPARE_SCRATCH)/moved.gds > $$log; status=$$?; cat $$log; \
	  expected=$$(sed -n 's/^gds_spare_moved: expect //p' $(GDS_COMPARE_SCRATCH)/moved_case.txt); \
	  verdict=$$(grep '^BASE LAYERS FAIL: ' $$log); \
	  missing=; for layer in $$expected; do \
	    echo " $${verdict#BASE LAYERS FAIL:} " | grep -q " $$layer " || missing="$$missing $$layer"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -n "$$verdict" ] && [ -n "$$expected" ] && [ -z "$$missing" ]; then \
	    echo "gds-base-compare-test: moved case fails as it must on $$expected"; \
	  else \
	    echo "gds-base-compare-test: moved case did not fail on$${missing:- its layers} ($$log)"; exit 1; \
	  fi
	@for case in "missing_file|$(GDS) $(GDS_COMPARE_SCRATCH)/no_such.gds" \
	  "missing_top|--top no_such_cell $(GDS) $(GDS)" \
	  "missing_map|--kit $(GDS_COMPARE_SCRATCH)/no_such_kit $(GDS) $(GDS)"; do \
	  name=$${case%%|*}; log=$(GDS_COMPARE_SCRATCH)/$$name.txt; \
	  $(GDS_COMPARE_RUN) $${case#*|} > $$log; status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] && grep -qx 'BASE LAYERS FAIL: not run' $$log; then \
	    echo "gds-base-compare-test: $$name case stops the check"; \
	  else \
	    echo "gds-base-compare-test: $$name case did not stop the check ($$log)"; exit 1; \
	  fi; \
	done
