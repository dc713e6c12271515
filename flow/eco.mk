# METAL-ONLY CHANGE
# The patches of eco/ are applied to a copy of the RTL, the bench and the
# protocol model. The copy is synthesized as the reference for equivalence,
# and its design file names the copy for sign-off. The change itself is the
# ECO stage of flow/backend.mk, on the base's final database.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = build/eco/design.json
ECO_FLOW_BUILD = build/eco/flow
ECO_COPIED = rtl tb model design.json tests/cases

.PHONY: eco-src eco-synth eco-bench eco-ci

$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null) scripts/eco_design.py FORCE
	$(call hash_inputs)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r $(filter-out tests/cases,$(ECO_COPIED)) $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; done
	cp $(ECO_SRC)/inputs.sha $(ECO_SRC).new/
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the base's settings.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) \
	  RTL_SOURCES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')"

# Every run of the patched bench on the patched RTL, in the copy.
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench

# The ECO configuration's bench checks, for CI: a patch that no longer
# applies, or a bench that fails on it, shows at once.
eco-ci: $(ECO_DESIGN)
	signoff run signoff/pce-eco.toml --only lock,design,bench --out build/signoff/pce-eco-ci
