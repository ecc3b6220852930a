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
