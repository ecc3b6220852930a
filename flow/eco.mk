# Blank penalty change on release 1.1's routed database, to GDS

ECO_DIR := build/eco
ECO_LOGIC_DIR := $(ECO_DIR)/logic
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_WORK := $(PROJECT_ROOT)/build/eco/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/ascoli_rnnt/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/ascoli_rnnt/base
ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_route.mk \
	WORK_HOME=$(ECO_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	$(ROUTE_TOOL_VARS)

PYTHON_EXE ?= python3
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MACRO_LIBS := $(ECO_LIB_DIR)/fakeram7_256x256.lib $(ECO_LIB_DIR)/fakeram7_64x256.lib
ECO_SLOW_LIBS := $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) $(ECO_MACRO_LIBS)
ECO_FAST_LIBS := $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*)) $(ECO_MACRO_LIBS)

# Penalty logic, synthesized alone
$(ECO_LOGIC_DIR)/inputs.sha256: eco/penalty_logic.v eco/penalty_logic.sdc tools/synth_eco.tcl FORCE
	$(checksum)

$(ECO_LOGIC_DIR)/penalty_logic.v: $(ECO_LOGIC_DIR)/inputs.sha256
	$(SYNTH_TOOL) tools/synth_eco.tcl $(ECO_LOGIC_DIR) eco/penalty_logic.sdc eco/penalty_logic.v \
		> $(ECO_LOGIC_DIR)/synth.log 2>&1 || { tail -20 $(ECO_LOGIC_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(ECO_LOGIC_DIR)/synth.log

# Change on the routed database
# The start is release 1.1's final database, which make builds from the frozen sources.
ECO_INPUTS := $(FINAL_DIR)/ascoli_rnnt.odb $(FINAL_DIR)/ascoli_rnnt.spef $(ECO_LOGIC_DIR)/penalty_logic.v flow/eco.tcl \
	constraints/func.sdc flow/parasitics.tcl

$(ECO_LAYOUT_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(checksum)

$(ECO_LAYOUT_DIR)/ascoli_rnnt.odb: $(ECO_LAYOUT_DIR)/inputs.sha256
	@echo "eco: $(FINAL_DIR)/ascoli_rnnt.odb"
	PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 \
		MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
		START_ODB=$(FINAL_DIR)/ascoli_rnnt.odb START_SPEF=$(FINAL_DIR)/ascoli_rnnt.spef \
		LOGIC=$(ECO_LOGIC_DIR)/penalty_logic.v ECO_DIR=$(ECO_LAYOUT_DIR) REPORT=$(ECO_LAYOUT_DIR)/eco.txt \
		OUTPUT_ODB=$@ $(OPENROAD_EXE) -exit -threads $(THREADS) flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/eco.txt

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/ascoli_rnnt.odb

# Final database, DEF, netlist, parasitics, GDS and picture of the change
# The flow's own final stage runs on the changed database, in a work folder of its own.
ECO_FINAL_INPUTS := $(ECO_LAYOUT_DIR)/ascoli_rnnt.odb flow/final_report.tcl flow/picture.tcl $(ROUTE_SETTINGS)

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_FINAL_INPUTS) FORCE
	$(checksum)

$(ECO_FINAL_DIR)/ascoli_rnnt.odb: $(ECO_FINAL_DIR)/inputs.sha256
	@echo "eco final: $(ECO_LAYOUT_DIR)/ascoli_rnnt.odb"
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT_DIR)/ascoli_rnnt.odb $(ECO_RESULTS)/5_route.odb
	cp constraints/func.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/ascoli_rnnt.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/ascoli_rnnt.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/ascoli_rnnt.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/ascoli_rnnt.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/ascoli_rnnt.sdc
	cp $(ECO_LOGS)/6_report.log $(ECO_FINAL_DIR)/6_report.log
	cp $(ECO_RESULTS)/6_final.odb $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL_DIR)/ascoli_rnnt.def IMAGE=$(ECO_FINAL_DIR)/ascoli_rnnt.png \
		openroad -exit -threads $(THREADS) flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1
	@grep -E "FLW-097[0-9]" $(ECO_FINAL_DIR)/6_report.log

.PHONY: eco-final
eco-final: $(ECO_FINAL_DIR)/ascoli_rnnt.odb

# Hand-off views of the change
# The rules of release 1.1's views run on the changed database, into folders of their own. The changed
# final database is taken as built, so that those rules never remake it from release 1.1's route.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS_ARGS := FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_DIR)/views-work \
	-o $(ECO_FINAL_DIR)/ascoli_rnnt.odb

.PHONY: eco-views update-eco-views
eco-views: $(ECO_FINAL_DIR)/ascoli_rnnt.odb
	$(MAKE) --no-print-directory views check-plain-sdc $(ECO_VIEWS_ARGS)

ECO_COMMITTED_VIEWS := views-eco1

update-eco-views: eco-views
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/
	@echo "update eco views: copied $(words $(COMMITTED_VIEWS)) files from $(ECO_VIEWS_DIR) into $(ECO_COMMITTED_VIEWS)/"

# Checks of the design's own on the changed layout
# The abstract must keep release 1.1's pins and openings, and the chains, the floorplan and the keep-out
# are checked as for release 1.1, on the changed database and netlist.
.PHONY: eco-checks eco-check-abstract eco-scan-flush eco-reset-xcheck eco-check-floorplan eco-check-keepout
eco-check-abstract: eco-views
	tclsh scripts/check_abstract.tcl views/ascoli_rnnt.lef $(ECO_VIEWS_DIR)/ascoli_rnnt.lef

eco-scan-flush: $(ECO_FINAL_DIR)/ascoli_rnnt.odb
	scripts/scan_flush --netlist $(ECO_FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(ECO_DIR)/scan_flush --simulator "$(NETLIST_SIMULATOR)"

eco-reset-xcheck: $(ECO_FINAL_DIR)/ascoli_rnnt.odb
	scripts/reset_xcheck --netlist $(ECO_FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(ECO_DIR)/reset_xcheck --simulator "$(NETLIST_SIMULATOR)"

# The flow's final DEF leaves out the routing blockages of the keep-out and the corridor, which the database
# keeps, so the check reads a DEF written from the database.
eco-check-floorplan: $(ECO_FINAL_DIR)/ascoli_rnnt.odb eco-synth
	ODB=$(ECO_FINAL_DIR)/ascoli_rnnt.odb DEF=$(ECO_FINAL_DIR)/ascoli_rnnt_blockages.def $(OPENROAD_EXE) -exit \
		flow/write_def.tcl > $(ECO_FINAL_DIR)/write_def.log 2>&1
	DEF=$(ECO_FINAL_DIR)/ascoli_rnnt_blockages.def NETLIST=$(ECO_DIR)/synth/ascoli_rnnt.v CONFIG=flow/config.mk \
		LIMITS=signoff/ascoli_rnnt.limits.toml openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

eco-check-keepout: $(ECO_FINAL_DIR)/ascoli_rnnt.odb
	$(PYTHON) scripts/check_keepout_wires.py $(ECO_FINAL_DIR)/ascoli_rnnt.def

eco-checks: eco-check-abstract eco-scan-flush eco-reset-xcheck eco-check-floorplan eco-check-keepout

# Picture of the change
# KLayout draws the die, the macros, the keep-out and every added cell from the final DEF.
$(ECO_FINAL_DIR)/eco_cells.png: $(ECO_FINAL_DIR)/ascoli_rnnt.odb flow/eco_picture.py
	DEF=$(ECO_FINAL_DIR)/ascoli_rnnt.def CELLS=$(ECO_LAYOUT_DIR)/added_cells.txt IMAGE=$@ \
		$(PYTHON_EXE) flow/eco_picture.py > $(ECO_FINAL_DIR)/eco_picture.log 2>&1 \
		|| { cat $(ECO_FINAL_DIR)/eco_picture.log; exit 1; }
	@grep "^eco picture:" $(ECO_FINAL_DIR)/eco_picture.log

.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DIR)/eco_cells.png
	convert $< -resize 800x -colors 32 PNG8:doc/images/ascoli_rnnt_eco1.png

# Sign-off of the change
# make signoff runs it ahead of release 1.1's own. Its flags can differ from release 1.1's, so that a run
# can record the change's figures while release 1.1's are compared with their record.
ECO_SIGNOFF_CONFIG := signoff/ascoli_rnnt_eco1.toml
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff-eco
signoff-eco: eco-final eco-synth eco-sources eco-views eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)

signoff: signoff-eco
