# Release 1.2 ECO sources and checks

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl model tb -type f ! -path '*/__pycache__/*'))
ECO_CONFIG := signoff/ascoli_rnnt_eco1.toml
ECO_BENCH_JOBS ?= 8

.PHONY: eco-sources eco-cases eco-model-test eco-synth eco-bench release-model-test

# Copy rtl, model and tb and patch the copies
# The copy is rebuilt when a source or a patch changes in content. A patch must apply exactly, without fuzz,
# since the sources under it are frozen. The model finds the test cases beside its own folder, so the copy
# links the project's tests/ in.
$(ECO_DIR)/sources.sha256: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk FORCE
	$(checksum)

$(ECO_SRC)/patches.sha256: $(ECO_DIR)/sources.sha256
	@echo "eco sources: $(words $(ECO_PATCHES)) patches on copies of rtl, model and tb"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	ln -s $(abspath tests) $(ECO_SRC)/tests
	@for file in $(ECO_PATCHES); do \
		echo "eco sources: applying $$file"; \
		patch -p1 -N -s --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SRC) -i $(abspath .)/$$file \
			|| { echo "eco sources: $$file does not apply"; exit 1; }; \
	done
	sha256sum $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/patches.sha256

# Generate the penalty cases with the patched model
eco-cases: eco-sources
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --penalty

# Test the patched model
eco-model-test: eco-sources
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# Test release 1.1's model on its own cases
# The model takes every folder of tests/cases for a case, and tests/cases/penalty holds the ECO's cases, which
# it cannot decode. It runs as a copy beside links to the rtl/ folder and to each folder with a case of its own.
RELEASE_TEST_DIR := $(ECO_DIR)/release
RELEASE_CASES := $(sort $(patsubst %/weights.hex,%,$(wildcard tests/cases/*/weights.hex)))

release-model-test:
	@echo "release model test: $(notdir $(RELEASE_CASES))"
	rm -rf $(RELEASE_TEST_DIR) && mkdir -p $(RELEASE_TEST_DIR)/tests/cases
	cp -r model $(RELEASE_TEST_DIR)/
	ln -s $(abspath rtl) $(RELEASE_TEST_DIR)/rtl
	ln -s $(abspath $(RELEASE_CASES)) $(RELEASE_TEST_DIR)/tests/cases/
	$(PYTHON) $(RELEASE_TEST_DIR)/model/test_model.py

# Synthesize the patched RTL
# The project's synthesis rule runs again with its folder and RTL list pointed at the copy. This netlist is
# the ECO's reference for equivalence.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: eco-sources
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) \
		'RTL_FILES=$$(sort $$(wildcard $(ECO_SRC)/rtl/*.v $(ECO_SRC)/rtl/*.sv))' $(ECO_SYNTH_DIR)/ascoli_rnnt.v

# Run the sign-off command's testbench and RTL checks on the patched copy
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO_BENCH_JOBS) \
		--out $(BUILD)/signoff-eco-bench
