# Layout stages to detailed placement

PROJECT_ROOT := $(abspath .)
THREADS ?= 8
OPENROAD_EXE ?= openroad
ORFS_WORK := $(PROJECT_ROOT)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ascoli_rnnt/base
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. Flops without a scan twin
# stay barred after the swap, and so do the clock gates, which only the RTL instantiates. SLVT scan flops
# are barred so that no repair moves a register off LVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* DFFASR* DHL* DLL* SDFL* SDFH*_SL ICG*
# The flow's stages are named in order on one command line, so its make runs them one at a time, also
# under make -j.
ORFS := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
EXPORT_DEF = ODB=$(1) DEF=$(2) $(OPENROAD_EXE) -exit -threads $(THREADS) flow/write_def.tcl > $(2).log 2>&1

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk flow/parasitics.tcl flow/floorplan.tcl \
	flow/taps.tcl flow/pdn.tcl flow/pins.tcl flow/scan_replace.tcl
PLACE_INPUTS := $(FLOORPLAN_DIR)/ascoli_rnnt.odb flow/config.mk flow/parasitics.tcl flow/pins.tcl views/release-1.0/ascoli_rnnt.lef \
	flow/scan_stitch.tcl flow/spares.tcl flow/slvt_map.txt flow/scan_enable.tcl flow/feed_blockage.tcl \
	flow/report_place.tcl

# Keep a checksum of each stage's inputs
# The file is rewritten only when the content of an input changes, so a stage that depends on it is not
# redone for a new date alone.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Floorplan, taps, power grid and scan replacement
$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(checksum)

$(FLOORPLAN_DIR)/ascoli_rnnt.odb: $(FLOORPLAN_DIR)/inputs.sha256
	@echo "floorplan: $(SYNTH_NETLIST)"
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	$(call EXPORT_DEF,$@,$(FLOORPLAN_DIR)/ascoli_rnnt.def)

# Global placement, stitching, repair and detailed placement
$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(checksum)

$(PLACE_DIR)/ascoli_rnnt.odb: $(PLACE_DIR)/inputs.sha256
	@echo "placement: $(FLOORPLAN_DIR)/ascoli_rnnt.odb"
	@mkdir -p $(@D)
	cp $(FLOORPLAN_DIR)/ascoli_rnnt.odb $(ORFS_RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_WORK)/reports/asap7/ascoli_rnnt/base/3_place_timing.rpt $(PLACE_DIR)/timing.rpt
	@grep -E "^(worst slack|tns)" $(PLACE_DIR)/timing.rpt
	$(call EXPORT_DEF,$@,$(PLACE_DIR)/ascoli_rnnt.def)
	@for stage in 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized; do \
		$(call EXPORT_DEF,$(ORFS_RESULTS)/$$stage.odb,$(PLACE_DIR)/$$stage.def) || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DIR)/ascoli_rnnt.def IMAGE=$(PLACE_DIR)/ascoli_rnnt.png \
		openroad -exit -threads $(THREADS) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

.PHONY: floorplan place
floorplan: $(FLOORPLAN_DIR)/ascoli_rnnt.odb
place: $(PLACE_DIR)/ascoli_rnnt.odb

# Floorplan and scan targets on the placed layout
.PHONY: check-floorplan
check-floorplan: $(PLACE_DIR)/ascoli_rnnt.odb
	DEF=$(PLACE_DIR)/ascoli_rnnt.def NETLIST=$(SYNTH_NETLIST) CONFIG=flow/config.mk \
		LIMITS=signoff/ascoli_rnnt.limits.toml openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Placement setup check against an open clock pin
# The hook passes the unclocked register warning only for the spare flops' clock pins. This leaves one
# design flop's clock pin open on the placed database and passes only if the hook then stops on it.
.PHONY: check-setup-fault
check-setup-fault: $(PLACE_DIR)/ascoli_rnnt.odb
	@mkdir -p build/setup_check_fault
	PROJECT_ROOT=$(PROJECT_ROOT) LIBS="$(SLOW_LIBS)" ODB=$(PLACE_DIR)/ascoli_rnnt.odb SDC=constraints/func.sdc \
		REPORTS_DIR=$(realpath build)/setup_check_fault LOG=build/setup_check_fault/run.log $(OPENROAD_EXE) -exit -threads $(THREADS) \
		scripts/setup_check_fault.tcl > build/setup_check_fault/run.log 2>&1; status=$$?; \
		grep "^setup check fault:" build/setup_check_fault/run.log; exit $$status

# Spare reach on a placement with one group removed
# The group nearest to the west face of the weight macro wall is removed. The target passes only when the
# floorplan check then fails on the spare reach.
BAD_SPARES_DEF := $(PLACE_DIR)/ascoli_rnnt_bad_spares.def

.PHONY: check-floorplan-bad-spares
check-floorplan-bad-spares: $(PLACE_DIR)/ascoli_rnnt.odb
	DEF=$(PLACE_DIR)/ascoli_rnnt.def OUT=$(BAD_SPARES_DEF) $(OPENROAD_EXE) -exit scripts/remove_spare_group.tcl \
		> $(BAD_SPARES_DEF).log 2>&1 || { tail -5 $(BAD_SPARES_DEF).log; exit 1; }
	@grep -E "^remov" $(BAD_SPARES_DEF).log
	DEF=$(BAD_SPARES_DEF) NETLIST=$(SYNTH_NETLIST) CONFIG=flow/config.mk LIMITS=signoff/ascoli_rnnt.limits.toml \
		openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(PLACE_DIR)/bad_spares_check.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL) spare_reach:" $(PLACE_DIR)/bad_spares_check.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL spare_reach:" $(PLACE_DIR)/bad_spares_check.log; then \
			echo "bad spares: the check failed on the spare reach, as it must"; \
		else \
			echo "bad spares: the check did not fail on the spare reach"; exit 1; \
		fi
