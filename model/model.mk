MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_CASES := $(dir $(MODEL_DIR))tests/cases
MODEL_PYTHON ?= python3
RATE_WIDTH ?= 40

.PHONY: vectors model-test

vectors:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_vectors.py --rate-width $(RATE_WIDTH) --out $(MODEL_CASES)

# the committed vectors must match what the model gives now
model-test:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_vectors.py --rate-width $(RATE_WIDTH) --out $(MODEL_CASES) --check

# ACQUISITION LIMITS
# About two minutes on four processes.
.PHONY: acquisition

acquisition:
	for width in 40 39 38 37 24; do \
	  $(MODEL_PYTHON) $(MODEL_DIR)/acquisition.py search --width $$width --ppm 244 --low-ms 14 --high-ms 1000 || exit 1; \
	done
	$(MODEL_PYTHON) $(MODEL_DIR)/acquisition.py search --width 40 --interval-ms 125
	$(MODEL_PYTHON) $(MODEL_DIR)/acquisition.py search --width 40 --interval-ms 1000
	$(MODEL_PYTHON) $(MODEL_DIR)/acquisition.py case

# MODEL CHECKS

MURPHI_MODELS := exchange pipeline
MURPHI_BUILD := $(dir $(MODEL_DIR))build/murphi
MURPHI_THREADS ?= 4
RUMUR ?= rumur
MURPHI_CC ?= cc

.PHONY: model $(MURPHI_MODELS:%=model-%)
.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)

model: $(MURPHI_MODELS:%=model-%)

# A verifier that runs past five minutes fails: the model must then be cut down.
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%.verifier
	timeout 300 $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 60 $(MURPHI_BUILD)/$*.log; echo "model $*: failed, see $(MURPHI_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$*.log
	@echo "model $*: $$(grep 'rules fired' $(MURPHI_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

$(MURPHI_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread
