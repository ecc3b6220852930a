# Release 2.1 metal change 1 sources

M1_DIR := build/m1
M1_SRC := $(M1_DIR)/src
M1_PATCHES := $(sort $(wildcard eco/*.patch))
M1_SOURCES := $(sort $(shell find rtl model tb -type f ! -path '*/__pycache__/*'))

.PHONY: m1-sources m1-synth

# Copy rtl, model and tb and patch the copies
# The sources under the patches are frozen, so a patch must apply exactly, without fuzz. The model finds
# the test cases beside its own folder, so the copy links the project's tests/ in.
$(M1_DIR)/sources.sha256: $(M1_SOURCES) $(M1_PATCHES) eco/m1.mk FORCE
	$(checksum)

$(M1_SRC)/patches.sha256: $(M1_DIR)/sources.sha256
	@echo "m1 sources: $(words $(M1_PATCHES)) patches on copies of rtl, model and tb"
	rm -rf $(M1_SRC) && mkdir -p $(M1_SRC)
	cp -r rtl model tb $(M1_SRC)/
	find $(M1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	ln -s $(abspath tests) $(M1_SRC)/tests
	@for file in $(M1_PATCHES); do \
		echo "m1 sources: applying $$file"; \
		patch -p1 -N -s --fuzz=0 --no-backup-if-mismatch -r - -d $(M1_SRC) -i $(abspath .)/$$file \
			|| { echo "m1 sources: $$file does not apply"; exit 1; }; \
	done
	sha256sum $(M1_PATCHES) > $@

m1-sources: $(M1_SRC)/patches.sha256

# Synthesize the patched RTL
# The project's synthesis rule runs again with its folder and RTL list pointed at the copy. This netlist is
# the change's reference for equivalence.
M1_SYNTH_DIR := $(M1_DIR)/synth

m1-synth: m1-sources
	$(MAKE) --no-print-directory SYNTH_DIR=$(M1_SYNTH_DIR) \
		'RTL_FILES=$$(sort $$(wildcard $(M1_SRC)/rtl/*.v $(M1_SRC)/rtl/*.sv))' $(M1_SYNTH_DIR)/ascoli_rnnt.v
