# Layout stages from the clock tree to GDS, hand-off views and sign-off

ROUTE_WORK := $(PROJECT_ROOT)/build/orfs-route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/ascoli_rnnt/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/ascoli_rnnt/base
ROUTE_LOGS := $(ROUTE_WORK)/logs/asap7/ascoli_rnnt/base
ORFS_ROUTE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_route.mk \
	WORK_HOME=$(ROUTE_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	$(ROUTE_TOOL_VARS)
ROUTE_DIR := build/route
FINAL_DIR := build/final
VIEWS_DIR := build/views
SIGNOFF_CONFIG := signoff/ascoli_rnnt.toml

ROUTE_SETTINGS := flow/config.mk flow/config_route.mk flow/parasitics.tcl tools/backend-tools.mk
CTS_INPUTS := $(PLACE_DIR)/ascoli_rnnt.odb constraints/func.sdc flow/cts_prepare.tcl flow/cts.tcl $(ROUTE_SETTINGS)
GRT_INPUTS := $(ROUTE_DIR)/4_cts.odb flow/global_route.tcl flow/global_route_report.tcl $(ROUTE_SETTINGS)
DRT_INPUTS := $(ROUTE_DIR)/5_1_grt.odb tools/route_repair.tcl $(ROUTE_SETTINGS)
FINAL_INPUTS := $(ROUTE_DIR)/ascoli_rnnt.odb flow/final_report.tcl flow/picture.tcl $(ROUTE_SETTINGS)
VIEWS_INPUTS := $(FINAL_DIR)/ascoli_rnnt.odb constraints/func.sdc constraints/shift.sdc flow/views.tcl flow/backend.mk

# Libraries of each corner, cells ahead of the macros so that the cells set the units
VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEWS := $(VIEW_LIB_DIR)/fakeram7_256x256.lib $(VIEW_LIB_DIR)/fakeram7_64x256.lib
slow_LIBS := $(sort $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*)) $(MACRO_VIEWS)
fast_LIBS := $(sort $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*)) $(MACRO_VIEWS)
typical_LIBS := $(sort $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*)) $(MACRO_VIEWS)

# Clock tree, with the SRAM clocks and the repairs in the hooks
$(ROUTE_DIR)/cts.sha256: $(CTS_INPUTS) FORCE
	$(checksum)

$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/cts.sha256
	@echo "clock tree: $(PLACE_DIR)/ascoli_rnnt.odb"
	@mkdir -p $(ROUTE_RESULTS)
	cp $(PLACE_DIR)/ascoli_rnnt.odb $(ROUTE_RESULTS)/3_place.odb
	cp constraints/func.sdc $(ROUTE_RESULTS)/3_place.sdc
	$(ORFS_ROUTE) do-cts
	cp $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.sdc $(ROUTE_DIR)/
	cp $(ROUTE_LOGS)/4_1_cts.log $(ROUTE_DIR)/4_cts.log
	@grep -E "FLW-095[356]|^(worst slack|tns)" $(ROUTE_DIR)/4_cts.log

# Global routing, with repairs on its parasitics
$(ROUTE_DIR)/grt.sha256: $(GRT_INPUTS) FORCE
	$(checksum)

$(ROUTE_DIR)/5_1_grt.odb: $(ROUTE_DIR)/grt.sha256
	@echo "global route: $(ROUTE_DIR)/4_cts.odb"
	cp $(ROUTE_DIR)/4_cts.odb $(ROUTE_DIR)/4_cts.sdc $(ROUTE_RESULTS)/
	$(ORFS_ROUTE) do-5_1_grt
	cp $(ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_RESULTS)/5_1_grt.sdc $(ROUTE_RESULTS)/route.guide $(ROUTE_DIR)/
	cp $(ROUTE_LOGS)/5_1_grt.log $(ROUTE_DIR)/5_1_grt.log
	cp $(ROUTE_REPORTS)/congestion.rpt $(ROUTE_DIR)/congestion.rpt 2>/dev/null || true
	@grep -E "FLW-0962|^(worst slack|tns)|[Oo]verflow" $(ROUTE_DIR)/5_1_grt.log | tail -12

# Detailed routing and fill cells
$(ROUTE_DIR)/route.sha256: $(DRT_INPUTS) FORCE
	$(checksum)

$(ROUTE_DIR)/ascoli_rnnt.odb: $(ROUTE_DIR)/route.sha256
	@echo "detailed route: $(ROUTE_DIR)/5_1_grt.odb"
	cp $(ROUTE_DIR)/5_1_grt.odb $(ROUTE_DIR)/5_1_grt.sdc $(ROUTE_DIR)/route.guide $(ROUTE_RESULTS)/
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ROUTE_RESULTS)/5_2_route.odb $(ROUTE_DIR)/
	cp $(ROUTE_RESULTS)/5_route.odb $@
	cp $(ROUTE_RESULTS)/5_route.sdc $(ROUTE_DIR)/ascoli_rnnt.sdc
	cp $(ROUTE_LOGS)/5_2_route.log $(ROUTE_DIR)/5_2_route.log
	cp $(ROUTE_REPORTS)/5_route_drc.rpt $(ROUTE_DIR)/drc.rpt 2>/dev/null || true
	@grep -E "Number of violations|Total wire length|Total number of vias" $(ROUTE_DIR)/5_2_route.log | tail -4

# Final database, DEF, netlist, parasitics, GDS and picture
$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(checksum)

$(FINAL_DIR)/ascoli_rnnt.odb: $(FINAL_DIR)/inputs.sha256
	@echo "final: $(ROUTE_DIR)/ascoli_rnnt.odb"
	cp $(ROUTE_DIR)/ascoli_rnnt.odb $(ROUTE_RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/ascoli_rnnt.sdc $(ROUTE_RESULTS)/5_route.sdc
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	cp $(ROUTE_RESULTS)/6_final.def $(FINAL_DIR)/ascoli_rnnt.def
	cp $(ROUTE_RESULTS)/6_final.gds $(FINAL_DIR)/ascoli_rnnt.gds
	cp $(ROUTE_RESULTS)/6_final.v $(FINAL_DIR)/ascoli_rnnt.v
	cp $(ROUTE_RESULTS)/6_final.spef $(FINAL_DIR)/ascoli_rnnt.spef
	cp $(ROUTE_RESULTS)/6_final.sdc $(FINAL_DIR)/ascoli_rnnt.sdc
	cp $(ROUTE_LOGS)/6_report.log $(FINAL_DIR)/6_report.log
	cp $(ROUTE_RESULTS)/6_final.odb $@
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/ascoli_rnnt.def IMAGE=$(FINAL_DIR)/ascoli_rnnt.png \
		openroad -exit -threads $(THREADS) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@grep -E "FLW-097[0-9]" $(FINAL_DIR)/6_report.log

# Hand-off views
# Each corner's timing model comes from a session of its own, read with a copy of the constraints
# that has no set_driving_cell, since the driver's delay would otherwise be counted into every arc.
define view_session
	CORNER_NAME=$(1) LIBS="$($(1)_LIBS)" ODB=$(FINAL_DIR)/ascoli_rnnt.odb SPEF=$(FINAL_DIR)/ascoli_rnnt.spef \
		SDC=$(VIEWS_DIR)/func_views.sdc OUTPUT=$(VIEWS_DIR) $(OPENROAD_EXE) -exit -threads $(THREADS) flow/views.tcl \
		> $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	$(checksum)

$(VIEWS_DIR)/ascoli_rnnt.lef: $(VIEWS_DIR)/inputs.sha256
	@echo "views: $(FINAL_DIR)/ascoli_rnnt.odb"
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS_DIR)/func_views.sdc
	$(call view_session,slow)
	$(call view_session,fast)
	$(call view_session,typical)
	cp $(FINAL_DIR)/ascoli_rnnt.v $(FINAL_DIR)/ascoli_rnnt.spef $(FINAL_DIR)/ascoli_rnnt.gds $(VIEWS_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# Scan flush and unknown outputs after reset
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/macros/fakeram7_256x256.v tb/macros/fakeram7_64x256.v

.PHONY: scan-flush reset-xcheck
scan-flush: $(FINAL_DIR)/ascoli_rnnt.odb
	scripts/scan_flush --netlist $(FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/scan_flush --simulator "$(NETLIST_SIMULATOR)"

reset-xcheck: $(FINAL_DIR)/ascoli_rnnt.odb
	scripts/reset_xcheck --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --work build/reset_xcheck/rtl \
		--simulator "$(RTL_SIMULATOR)"
	scripts/reset_xcheck --netlist $(FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/reset_xcheck/netlist --simulator "$(NETLIST_SIMULATOR)"

.PHONY: cts grt route final views signoff
cts: $(ROUTE_DIR)/4_cts.odb
grt: $(ROUTE_DIR)/5_1_grt.odb
route: $(ROUTE_DIR)/ascoli_rnnt.odb
final: $(FINAL_DIR)/ascoli_rnnt.odb
views: $(VIEWS_DIR)/ascoli_rnnt.lef

# Whole sign-off run
# The design's own checks run first, since the sign-off command does not cover them.
SIGNOFF_JOBS ?= 6

# Hold buffers by the pins that they delay
.PHONY: hold-report
hold-report: $(FINAL_DIR)/ascoli_rnnt.odb
	ODB=$(FINAL_DIR)/ascoli_rnnt.odb $(OPENROAD_EXE) -exit -threads $(THREADS) scripts/hold_buffers.tcl \
		> $(FINAL_DIR)/hold_buffers.txt 2>&1 || { tail -5 $(FINAL_DIR)/hold_buffers.txt; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(FINAL_DIR)/hold_buffers.txt

# Keep-out on the routed layout
.PHONY: check-keepout
check-keepout: $(FINAL_DIR)/ascoli_rnnt.odb
	$(PYTHON) scripts/check_keepout_wires.py $(FINAL_DIR)/ascoli_rnnt.def

signoff: final views scan-flush reset-xcheck check-floorplan check-keepout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
