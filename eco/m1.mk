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

# Metal-only stage of the change on the base's final layout
# flow/m1_stage.py prepare cuts the stubs and lists the branches, flow/m1_obstructions.tcl lists the base's
# routing obstructions over the keep-out and the corridor, flow/m1_route.tcl routes the change's temporary
# and new nets on M2 to M4 with those obstructions and every other net held, flow/m1_stage.py splice merges them into the
# base's DEF, and flow/m1_check.tcl runs the router's check over the whole changed die (it must read 0) and
# writes the database and the netlist. The flow's own merge writes the GDS from the changed DEF.
M1_LAYOUT := $(M1_DIR)/layout
M1_BASE_DEF := $(FINAL_DIR)/ascoli_rnnt.def
M1_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
M1_LEFS := $(M1_KIT_LEF)/asap7_tech_1x_201209.lef $(M1_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(M1_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(M1_KIT_LEF)/fakeram7_256x256.lef $(M1_KIT_LEF)/fakeram7_64x256.lef
M1_STAGE_INPUTS := $(M1_BASE_DEF) eco/m1_change.txt flow/m1_stage.py flow/m1_obstructions.tcl flow/m1_route.tcl \
	flow/m1_check.tcl
M1_ORFS := $(M1_DIR)/orfs
M1_ORFS_RESULTS := $(M1_ORFS)/results/asap7/ascoli_rnnt/base

$(M1_LAYOUT)/inputs.sha256: $(M1_STAGE_INPUTS) FORCE
	$(checksum)

$(M1_LAYOUT)/ascoli_rnnt.def: $(M1_LAYOUT)/inputs.sha256
	@echo "m1 layout: $(M1_BASE_DEF) with eco/m1_change.txt"
	rm -f $@
	$(PYTHON) flow/m1_stage.py prepare --def $(M1_BASE_DEF) --changes eco/m1_change.txt --lef $(M1_LEFS) \
		--out-def $(M1_LAYOUT)/cut.def --out-tcl $(M1_LAYOUT)/branches.tcl --plan $(M1_LAYOUT)/plan.json \
		--report $(M1_LAYOUT)/prepare.txt > $(M1_LAYOUT)/prepare.log 2>&1 || { tail -5 $(M1_LAYOUT)/prepare.log; exit 1; }
	ODB=$(FINAL_DIR)/ascoli_rnnt.odb OBSTRUCTIONS=$(M1_LAYOUT)/obstructions.txt $(OPENROAD_EXE) -exit \
		flow/m1_obstructions.tcl > $(M1_LAYOUT)/obstructions.log 2>&1 || { tail -5 $(M1_LAYOUT)/obstructions.log; exit 1; }
	LEFS="$(M1_LEFS)" CUT_DEF=$(M1_LAYOUT)/cut.def BRANCHES=$(M1_LAYOUT)/branches.tcl OUTPUT_DEF=$(M1_LAYOUT)/routed.def \
		OBSTRUCTIONS=$(M1_LAYOUT)/obstructions.txt DRC_REPORT=$(M1_LAYOUT)/route_drc.rpt THREADS=$(THREADS) \
		$(OPENROAD_EXE) -exit flow/m1_route.tcl > $(M1_LAYOUT)/route.log 2>&1 || { tail -20 $(M1_LAYOUT)/route.log; exit 1; }
	$(PYTHON) flow/m1_stage.py splice --cut-def $(M1_LAYOUT)/cut.def --routed-def $(M1_LAYOUT)/routed.def \
		--plan $(M1_LAYOUT)/plan.json --lef $(M1_LEFS) --out-def $(M1_LAYOUT)/spliced.def \
		--report $(M1_LAYOUT)/splice.txt > $(M1_LAYOUT)/splice.log 2>&1 || { tail -5 $(M1_LAYOUT)/splice.log; exit 1; }
	LEFS="$(M1_LEFS)" DEF=$(M1_LAYOUT)/spliced.def SPARES=$(M1_LAYOUT)/branches.tcl DRC_REPORT=$(M1_LAYOUT)/drc.rpt \
		OUTPUT_ODB=$(M1_LAYOUT)/ascoli_rnnt.odb OUTPUT_VERILOG=$(M1_LAYOUT)/ascoli_rnnt.v \
		SPARE_LIST=$(M1_LAYOUT)/spares_used.txt THREADS=$(THREADS) \
		$(OPENROAD_EXE) -exit flow/m1_check.tcl > $(M1_LAYOUT)/check.log 2>&1 || { tail -5 $(M1_LAYOUT)/check.log; exit 1; }
	@grep "^m1 " $(M1_LAYOUT)/prepare.log $(M1_LAYOUT)/obstructions.log $(M1_LAYOUT)/route.log $(M1_LAYOUT)/splice.log \
		$(M1_LAYOUT)/check.log | sed 's/^[^:]*://'
	cp $(M1_LAYOUT)/spliced.def $@

# GDS of the change, by the flow's merge of the changed DEF with the cells' and macros' GDS
$(M1_LAYOUT)/ascoli_rnnt.gds: $(M1_LAYOUT)/ascoli_rnnt.def
	rm -rf $(M1_ORFS) && mkdir -p $(M1_ORFS_RESULTS) $(M1_ORFS)/logs/asap7/ascoli_rnnt/base
	cp $< $(M1_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_route.mk \
		WORK_HOME=$(abspath $(M1_ORFS)) do-gds > $(M1_LAYOUT)/gds.log 2>&1 || { tail -20 $(M1_LAYOUT)/gds.log; exit 1; }
	cp $(M1_ORFS_RESULTS)/6_final.gds $@

.PHONY: m1-layout
m1-layout: $(M1_LAYOUT)/ascoli_rnnt.gds

# Scan flush of the change's netlist, with the used spare flops on the chains
.PHONY: m1-scan-flush
m1-scan-flush: $(M1_LAYOUT)/ascoli_rnnt.def
	scripts/scan_flush --netlist $(M1_LAYOUT)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/scan_flush --simulator "$(NETLIST_SIMULATOR)"

# Picture of the die with the spare groups and the spares that the change uses
.PHONY: m1-picture
m1-picture: $(M1_LAYOUT)/ascoli_rnnt.def
	DEF=$(M1_LAYOUT)/ascoli_rnnt.def USED=$(M1_LAYOUT)/spares_used.txt IMAGE=$(M1_LAYOUT)/ascoli_rnnt_m1_spares.png \
		$${PYTHON_EXE:-python3} flow/spare_picture.py > $(M1_LAYOUT)/spare_picture.log 2>&1 \
		|| { cat $(M1_LAYOUT)/spare_picture.log; exit 1; }
	@grep "^spare picture:" $(M1_LAYOUT)/spare_picture.log
	convert $(M1_LAYOUT)/ascoli_rnnt_m1_spares.png -resize 800x -colors 32 PNG8:doc/images/ascoli_rnnt_m1_spares.png

# The base's final DEF comes with its database
$(M1_BASE_DEF): $(FINAL_DIR)/ascoli_rnnt.odb ;

# The stage seen stopping on a cut that would reach V4
.PHONY: m1-check-bad-cut
m1-check-bad-cut: $(M1_BASE_DEF)
	@mkdir -p $(M1_DIR)/check_bad_cut
	@if $(PYTHON) flow/m1_stage.py prepare --def $(M1_BASE_DEF) --changes eco/checks/cut_reaches_v4.txt \
		--lef $(M1_LEFS) --out-def $(M1_DIR)/check_bad_cut/cut.def --out-tcl $(M1_DIR)/check_bad_cut/branches.tcl \
		--plan $(M1_DIR)/check_bad_cut/plan.json --report $(M1_DIR)/check_bad_cut/prepare.txt \
		> $(M1_DIR)/check_bad_cut/prepare.log 2>&1; then \
		echo "m1 check bad cut: FAIL, the stage accepted eco/checks/cut_reaches_v4.txt"; exit 1; fi
	@grep -q "STOP: net .* the cut reaches" $(M1_DIR)/check_bad_cut/prepare.log \
		|| { echo "m1 check bad cut: FAIL, the stage stopped for another reason"; cat $(M1_DIR)/check_bad_cut/prepare.log; exit 1; }
	@echo "m1 check bad cut: PASS, $$(grep STOP $(M1_DIR)/check_bad_cut/prepare.log)"
include eco/m1_views.mk
include eco/m1_checks.mk
