# Layout stages from the clock tree to GDS, hand-off views and sign-off

ROUTE_WORK := $(PROJECT_ROOT)/build/orfs-route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/ascoli_rnnt/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/ascoli_rnnt/base
ROUTE_LOGS := $(ROUTE_WORK)/logs/asap7/ascoli_rnnt/base
# The flow's stages are named in order on one command line, so its make runs them one at a time, also
# under make -j.
ORFS_ROUTE := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_route.mk \
	WORK_HOME=$(ROUTE_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	$(ROUTE_TOOL_VARS)
ROUTE_DIR := build/route
ECO_DIR := build/eco
FINAL_DIR := build/final
VIEWS_DIR := build/views
SIGNOFF_CONFIG := signoff/ascoli_rnnt.toml

ROUTE_SETTINGS := flow/config.mk flow/config_route.mk flow/parasitics.tcl tools/backend-tools.mk
CTS_INPUTS := $(PLACE_DIR)/ascoli_rnnt.odb constraints/func.sdc flow/cts_prepare.tcl flow/cts.tcl $(ROUTE_SETTINGS)
GRT_INPUTS := $(ROUTE_DIR)/4_cts.odb flow/global_route.tcl flow/global_route_report.tcl tools/spare_routing.tcl $(ROUTE_SETTINGS)
DRT_INPUTS := $(ROUTE_DIR)/5_1_grt.odb tools/route_repair.tcl tools/spare_routing.tcl flow/fill_prepare.tcl $(ROUTE_SETTINGS)
FINAL_INPUTS := $(ECO_DIR)/ascoli_rnnt.odb flow/final_report.tcl flow/picture.tcl $(ROUTE_SETTINGS)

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
	cp $(ROUTE_REPORTS)/5_route_drc.rpt $(ROUTE_DIR)/drc.rpt
	@grep -E "Number of violations|Total wire length|Total number of vias" $(ROUTE_DIR)/5_2_route.log | tail -4

# Final database, DEF, netlist, parasitics, GDS and picture
# The final stage reads the database of the post-route ECO stage, which is the routed database itself
# when nothing needs a fix.
$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(checksum)

$(FINAL_DIR)/ascoli_rnnt.odb: $(FINAL_DIR)/inputs.sha256
	@echo "final: $(ECO_DIR)/ascoli_rnnt.odb"
	cp $(ECO_DIR)/ascoli_rnnt.odb $(ROUTE_RESULTS)/5_route.odb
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
# Only the manifest names the run and the commit, so that the views of one layout are the same in every
# build and the committed copies can be compared with a rebuild. The run name is given on the command line
# (make views RUN_NAME=...).
RUN_NAME ?= local
VIEWS_COMMIT := $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
VIEWS_WORK := build/views-work
VIEW_THREADS ?= 4
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_GRADES := 1100 1250
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS_DIR)/grade_$(grade)/$(mode)_$(corner).sdc)))
VIEW_MODELS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS_DIR)/grade_$(grade)/ascoli_rnnt_$(corner).lib))
VIEW_FILES := $(VIEWS_DIR)/ascoli_rnnt.lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEWS_DIR)/ascoli_rnnt.v \
	$(VIEWS_DIR)/ascoli_rnnt.spef $(VIEWS_DIR)/ascoli_rnnt.gds
VIEWS_INPUTS := $(FINAL_DIR)/ascoli_rnnt.odb constraints/func.sdc constraints/shift.sdc flow/views.tcl flow/abstract.tcl \
	flow/plain_sdc.tcl flow/port_timing.tcl flow/backend.mk

# Libraries of each corner, cells ahead of the macros so that the cells set the units
# The kit's clock gate passes no clock in the timer once its test enable is held at 1, which in shift mode
# leaves the gated registers untimed and out of the mean clock arrival. The views read a run-time copy of
# each sequential library without that condition on the gate's clock arcs.
VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEWS := $(VIEW_LIB_DIR)/fakeram7_256x256.lib $(VIEW_LIB_DIR)/fakeram7_64x256.lib
slow_KIT := SS
typical_KIT := TT
fast_KIT := FF
VIEW_SEQ_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_LVT_$($(corner)_KIT)_nldm_220123.lib)
# The data cells come in LVT and SLVT; registers and clock gates are LVT only, so the SLVT sequential library
# is not read.
view_libs = $(sort $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_LVT_$($(1)_KIT)_nldm_2*.lib.gz)) \
	$(filter-out %/asap7sc7p5t_SEQ_SLVT_$($(1)_KIT)_nldm_220123.lib, \
		$(sort $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_SLVT_$($(1)_KIT)_nldm_2*.lib*))) \
	$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_LVT_$($(1)_KIT)_nldm_220123.lib $(MACRO_VIEWS)

$(VIEWS_WORK)/lib/%.lib: $(VIEW_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	@test $$(wc -l < $@.new) -lt $$(wc -l < $<) || { echo "views: no clock gate condition found in $<"; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	$(checksum)

# Abstract, with the keep-out square open below M5
$(VIEWS_DIR)/ascoli_rnnt.lef: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(VIEWS_WORK)
	ODB=$(FINAL_DIR)/ascoli_rnnt.odb OUTPUT=$@ $(OPENROAD_EXE) -exit -threads $(VIEW_THREADS) \
		flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep -E "FLW-0914|^abstract:" $(VIEWS_WORK)/abstract.log

# Grade, mode and corner of a file's stem (1100/func_slow)
view_grade = $(firstword $(subst /, ,$(1)))
view_mode = $(firstword $(subst _, ,$(notdir $(1))))
view_corner = $(lastword $(subst _, ,$(1)))

# Timing model of each grade and corner
# Each comes from a session of its own, read with a copy of the constraints that has no set_driving_cell,
# since the driver's delay would otherwise be counted into every arc. The grade sets the minimum period of
# clk, which holds the grade's setup uncertainty.
$(VIEWS_WORK)/func_views.sdc: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" constraints/func.sdc > $@

$(VIEWS_DIR)/grade_%.lib: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_WORK)/func_views.sdc $(VIEW_SEQ_LIBS)
	@mkdir -p $(@D) $(VIEWS_WORK)/grade_$(call view_grade,$*)
	CLOCK_GRADE=$(call view_grade,$*) CORNER_NAME=$(call view_corner,$*) \
		LIBS="$(call view_libs,$(call view_corner,$*))" ODB=$(FINAL_DIR)/ascoli_rnnt.odb \
		SPEF=$(FINAL_DIR)/ascoli_rnnt.spef SDC=$(VIEWS_WORK)/func_views.sdc OUTPUT=$@ \
		$(OPENROAD_EXE) -exit -threads $(VIEW_THREADS) flow/views.tcl > $(VIEWS_WORK)/grade_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/grade_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/grade_$*.log

# Plain constraints of each grade, mode and corner
# The port delays are measured in OpenROAD, the timer of the sign-off command, on the routed DEF. The layout
# tool reads a reference pin at an output from its early arrival and with a reconvergence credit, which put
# its output slacks up to 40 ps away from sign-off's.
$(VIEWS_DIR)/grade_%.sdc: $(VIEWS_DIR)/inputs.sha256 $(VIEW_SEQ_LIBS)
	@mkdir -p $(@D) $(VIEWS_WORK)/grade_$(call view_grade,$*)
	CLOCK_GRADE=$(call view_grade,$*) MODE=$(call view_mode,$*) CORNER_NAME=$(call view_corner,$*) \
		LIBS="$(call view_libs,$(call view_corner,$*))" DEF=$(FINAL_DIR)/ascoli_rnnt.def \
		SPEF=$(FINAL_DIR)/ascoli_rnnt.spef SDC=constraints/$(call view_mode,$*).sdc \
		OUTPUT=$@ TIMING=$(VIEWS_WORK)/grade_$*.project.tsv \
		openroad -exit -threads $(VIEW_THREADS) flow/plain_sdc.tcl > $(VIEWS_WORK)/grade_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/grade_$*.log; exit 1; }
	@grep "^plain sdc:" $(VIEWS_WORK)/grade_$*.log

# Netlist, parasitics and layout
$(VIEWS_DIR)/ascoli_rnnt.v: $(VIEWS_DIR)/inputs.sha256
	{ echo "// Ascoli-RNNT netlist with the scan chains stitched"; \
	  echo "// Generated by make views from $(FINAL_DIR)/ascoli_rnnt.v. Do not edit."; \
	  cat $(FINAL_DIR)/ascoli_rnnt.v; } > $@

$(VIEWS_DIR)/ascoli_rnnt.spef: $(VIEWS_DIR)/inputs.sha256
	{ echo "// Ascoli-RNNT parasitics of the routed block"; \
	  echo "// Generated by make views from $(FINAL_DIR)/ascoli_rnnt.spef. Do not edit."; \
	  cat $(FINAL_DIR)/ascoli_rnnt.spef; } > $@

$(VIEWS_DIR)/ascoli_rnnt.gds: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_DIR)/ascoli_rnnt.gds $@

# Manifest of the views
# The run, the commit and the checksums of every view and of their sources stand here, the GDS's included.
$(VIEWS_DIR)/MANIFEST: $(VIEW_FILES)
	{ echo "# Ascoli-RNNT hand-off views"; \
	  echo "# Generated by make views, run $(RUN_NAME), commit $(VIEWS_COMMIT). Do not edit."; \
	  sha256sum $(FINAL_DIR)/ascoli_rnnt.odb $(FINAL_DIR)/ascoli_rnnt.def | sed 's/^/# source /'; \
	  cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)); } > $@.new
	mv $@.new $@
	@cat $@

# Committed views
# A fresh build of the views is copied into views/, where the sign-off compares each with the one just
# built. The GDS, the SPEF and the netlist stay out of the repository, and the manifest keeps their
# checksums. The views in views/ are removed first, release 1.0's abstract aside, so that no file of an
# earlier build stays behind.
COMMITTED_VIEWS := ascoli_rnnt.lef $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_MODELS) $(VIEW_SDCS)) MANIFEST

.PHONY: update-views
update-views: $(VIEWS_DIR)/MANIFEST
	rm -rf views/grade_* views/*.sdc views/*.lib views/ascoli_rnnt.lef views/MANIFEST
	cd $(VIEWS_DIR) && cp --parents $(COMMITTED_VIEWS) $(CURDIR)/views/
	@echo "update views: copied $(words $(COMMITTED_VIEWS)) files from $(VIEWS_DIR) into views/"

# Abstract against release 1.0
# Release 1.1 replaces 1.0 in a parent, so its pins and openings must be those of the abstract of 1.0.
ABSTRACT_REFERENCE := views/release-1.0/ascoli_rnnt.lef
CHECKED_ABSTRACT ?= $(VIEWS_DIR)/ascoli_rnnt.lef

.PHONY: check-abstract
check-abstract: $(CHECKED_ABSTRACT)
	tclsh scripts/check_abstract.tcl $(ABSTRACT_REFERENCE) $(CHECKED_ABSTRACT)

# Plain constraints against the project's
# Each plain file is read in OpenSTA with the handed-off netlist and parasitics, without the sign-off command,
# and must give every port the slacks and output arrivals of the project's constraints at its grade within
# 2 ps.
VIEW_CHECKS := $(patsubst $(VIEWS_DIR)/%.sdc,$(VIEWS_WORK)/%.check,$(VIEW_SDCS))

$(VIEWS_WORK)/grade_%.check: $(VIEWS_DIR)/grade_%.sdc $(VIEWS_DIR)/ascoli_rnnt.v $(VIEWS_DIR)/ascoli_rnnt.spef
	PLAIN_SDC=$< LIBS="$(call view_libs,$(call view_corner,$*))" NETLIST=$(VIEWS_DIR)/ascoli_rnnt.v \
		SPEF=$(VIEWS_DIR)/ascoli_rnnt.spef PROJECT_TIMING=$(VIEWS_WORK)/grade_$*.project.tsv \
		PLAIN_TIMING=$(VIEWS_WORK)/grade_$*.plain.tsv sta -exit scripts/check_plain_sdc.tcl \
		> $(VIEWS_WORK)/grade_$*.check.log 2>&1; \
		grep "^check plain sdc:" $(VIEWS_WORK)/grade_$*.check.log; \
		grep -q "^check plain sdc: PASS" $(VIEWS_WORK)/grade_$*.check.log
	touch $@

.PHONY: check-plain-sdc check-plain-sdc-1100 check-plain-sdc-1250
check-plain-sdc-1100: $(filter $(VIEWS_WORK)/grade_1100/%,$(VIEW_CHECKS))
check-plain-sdc-1250: $(filter $(VIEWS_WORK)/grade_1250/%,$(VIEW_CHECKS))
check-plain-sdc: check-plain-sdc-1100 check-plain-sdc-1250

# Trial read of the views by a parent
# A stand-in parent times the block's ports through each corner's view and its plain constraints, then places
# the block with a chain of kit cells in the keep-out and routes every net. Its port figures are compared
# with the block's own in the layout tool and in the sign-off timer, and with the sign-off command's timing
# tables in SIGNOFF_REPORTS, the command's output folder of the block, where they exist. The trial reads the
# timing views and plain constraints of TRIAL_GRADE. For the 1.25 GHz grade, give TRIAL_GRADE=1250 and
# SIGNOFF_REPORTS=build/signoff/ascoli_rnnt_1250.
TRIAL_DIR := build/parent-trial
TRIAL_LEF ?= $(VIEWS_DIR)/ascoli_rnnt.lef
TRIAL_GRADE ?= 1100
SIGNOFF_REPORTS ?= build/signoff/ascoli_rnnt

define trial_timing
	WORK=$(TRIAL_DIR) CORNER_NAME=$(1) LIBS="$(filter-out $(MACRO_VIEWS),$(call view_libs,$(1)))" \
		BLOCK_LIB=$(VIEWS_DIR)/grade_$(TRIAL_GRADE)/ascoli_rnnt_$(1).lib BLOCK_SDC=$(VIEWS_DIR)/grade_$(TRIAL_GRADE)/func_$(1).sdc \
		sta -exit integration/trial/timing.tcl > $(TRIAL_DIR)/timing_$(1).log 2>&1; \
		grep "^trial timing:" $(TRIAL_DIR)/timing_$(1).log; grep -q "^trial timing: $(1) done" $(TRIAL_DIR)/timing_$(1).log
endef

define trial_block
	WORK=$(TRIAL_DIR) CORNER_NAME=$(1) LIBS="$(call view_libs,$(1))" ODB=$(FINAL_DIR)/ascoli_rnnt.odb \
		SPEF=$(FINAL_DIR)/ascoli_rnnt.spef BLOCK_SDC=$(VIEWS_DIR)/grade_$(TRIAL_GRADE)/func_$(1).sdc \
		$(OPENROAD_EXE) -exit -threads $(VIEW_THREADS) integration/trial/block.tcl > $(TRIAL_DIR)/block_$(1).log 2>&1; \
		grep "^trial block:" $(TRIAL_DIR)/block_$(1).log
endef

.PHONY: parent-trial
parent-trial: $(VIEWS_DIR)/MANIFEST
	@mkdir -p $(TRIAL_DIR)
	$(call trial_timing,slow)
	$(call trial_timing,typical)
	$(call trial_timing,fast)
	$(call trial_block,slow)
	$(call trial_block,typical)
	$(call trial_block,fast)
	tclsh integration/trial/compare.tcl $(TRIAL_DIR) "$(VIEWS_WORK)/grade_$(TRIAL_GRADE)/func_%s.project.tsv" \
		"$(SIGNOFF_REPORTS)/timing/func/%s/sta.tsv"
	WORK=$(TRIAL_DIR) BLOCK_LEF=$(TRIAL_LEF) openroad -exit -threads $(VIEW_THREADS) integration/trial/floor.tcl \
		> $(TRIAL_DIR)/floor.log 2>&1; status=$$?; grep "^trial:" $(TRIAL_DIR)/floor.log; exit $$status

# Scan flush and unknown outputs after reset
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/macros/fakeram7_256x256.v tb/macros/fakeram7_64x256.v

.PHONY: scan-flush reset-xcheck reset-xcheck-rtl reset-xcheck-netlist
scan-flush: $(FINAL_DIR)/ascoli_rnnt.odb
	scripts/scan_flush --netlist $(FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/scan_flush --simulator "$(NETLIST_SIMULATOR)"

# The RTL check reads rtl/ as it ships and needs no layout, so CI runs it too.
reset-xcheck-rtl:
	scripts/reset_xcheck --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --work build/reset_xcheck/rtl \
		--simulator "$(RTL_SIMULATOR)"

reset-xcheck-netlist: $(FINAL_DIR)/ascoli_rnnt.odb
	scripts/reset_xcheck --netlist $(FINAL_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/reset_xcheck/netlist --simulator "$(NETLIST_SIMULATOR)"

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

# The stall bench on the netlists
# The sign-off command runs the locked testbench on the synthesized and the final netlist, and the stall bench
# beside it on the RTL only. This runs the stall bench's tests on both netlists, zero delay, at the 1.25 GHz
# grade's period.
STALL_TESTS := release egress

.PHONY: stall-netlist
stall-netlist: $(FINAL_DIR)/ascoli_rnnt.odb
	scripts/bench_netlist --netlist $(SYNTH_NETLIST) --bench tests/benches/stall_tb.sv --top stall_tb \
		--tests $(STALL_TESTS) --period-ns 0.8 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/stall_netlist/synth --simulator "$(NETLIST_SIMULATOR)"
	scripts/bench_netlist --netlist $(FINAL_DIR)/ascoli_rnnt.v --bench tests/benches/stall_tb.sv --top stall_tb \
		--tests $(STALL_TESTS) --period-ns 0.8 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work build/stall_netlist/final --simulator "$(NETLIST_SIMULATOR)"

.PHONY: cts grt route final views signoff
cts: $(ROUTE_DIR)/4_cts.odb
grt: $(ROUTE_DIR)/5_1_grt.odb
route: $(ROUTE_DIR)/ascoli_rnnt.odb
final: $(FINAL_DIR)/ascoli_rnnt.odb
views: $(VIEWS_DIR)/MANIFEST

# Whole sign-off run
# The design's own checks run first, since the sign-off command does not cover them.
SIGNOFF_JOBS ?= 6

# Hold buffers by the pins that they delay
.PHONY: hold-report
hold-report: $(FINAL_DIR)/ascoli_rnnt.odb
	ODB=$(FINAL_DIR)/ascoli_rnnt.odb $(OPENROAD_EXE) -exit -threads $(THREADS) scripts/hold_buffers.tcl \
		> $(FINAL_DIR)/hold_buffers.txt 2>&1 || { tail -5 $(FINAL_DIR)/hold_buffers.txt; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(FINAL_DIR)/hold_buffers.txt

# Hold at the fast corner by threshold voltage
# The worst hold path to each endpoint, sorted by whether it holds an SLVT data cell or runs through a macro.
HOLD_PATHS ?= 100000

.PHONY: hold-by-vt
hold-by-vt: $(FINAL_DIR)/ascoli_rnnt.odb $(VIEW_SEQ_LIBS)
	CLOCK_GRADE=$(CLOCK_GRADE) PATHS=$(HOLD_PATHS) LIBS="$(call view_libs,fast)" DEF=$(FINAL_DIR)/ascoli_rnnt.def \
		SPEF=$(FINAL_DIR)/ascoli_rnnt.spef SDC=constraints/func.sdc openroad -exit -threads $(THREADS) \
		scripts/hold_by_vt.tcl > $(FINAL_DIR)/hold_by_vt.txt 2>&1; status=$$?; \
		grep "^hold by vt:" $(FINAL_DIR)/hold_by_vt.txt; grep -q "^hold by vt: PASS" $(FINAL_DIR)/hold_by_vt.txt && exit $$status

# Setup endpoints under 50 ps at SS, by unit
# The count of tight endpoints in each unit tells where a later metal-only change has no room for an LVT
# spare in its path.
SETUP_BOUND_PS ?= 50
SETUP_DEF ?= $(FINAL_DIR)/ascoli_rnnt.def
SETUP_SPEF ?= $(FINAL_DIR)/ascoli_rnnt.spef

.PHONY: setup-by-unit
setup-by-unit: $(SETUP_DEF)
	CLOCK_GRADE=$(CLOCK_GRADE) BOUND_PS=$(SETUP_BOUND_PS) LIBS="$(SLOW_LIBS)" DEF=$(SETUP_DEF) SPEF=$(SETUP_SPEF) \
		SDC=constraints/func.sdc openroad -exit -threads $(THREADS) scripts/setup_by_unit.tcl \
		> $(dir $(SETUP_DEF))setup_by_unit.txt 2>&1; status=$$?; \
		grep "^setup by unit:" $(dir $(SETUP_DEF))setup_by_unit.txt || status=1; exit $$status

# Floorplan, chains and thresholds on the final layout
# The flow's final DEF leaves out the routing blockages of the keep-out and the corridor, which the database
# keeps, so the check reads a DEF written from the database. The SLVT share and the LVT registers and clock
# tree are judged here, on the final netlist. ROUTED=1 marks the layout as routed, which makes the check
# judge the layers of the spare tie nets.
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL_DIR)/ascoli_rnnt.odb
	$(call EXPORT_DEF,$(FINAL_DIR)/ascoli_rnnt.odb,$(FINAL_DIR)/ascoli_rnnt_blockages.def)
	ROUTED=1 DEF=$(FINAL_DIR)/ascoli_rnnt_blockages.def NETLIST=$(SYNTH_NETLIST) CONFIG=flow/config.mk \
		LIMITS=signoff/ascoli_rnnt.limits.toml openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Spares through every stage
# Each stage's database must hold the spares that the placement hook made, with the same masters and
# dont_touch flags.
SPARE_STAGES := place_gp:$(ORFS_RESULTS)/3_3_place_gp.odb place_repair:$(ORFS_RESULTS)/3_4_place_resized.odb \
	place:$(PLACE_DIR)/ascoli_rnnt.odb tree:$(ROUTE_DIR)/4_cts.odb global_route:$(ROUTE_DIR)/5_1_grt.odb \
	route_repair:$(ROUTE_DIR)/5_2_route.odb fill:$(ROUTE_DIR)/ascoli_rnnt.odb eco:$(ECO_DIR)/ascoli_rnnt.odb \
	final:$(FINAL_DIR)/ascoli_rnnt.odb
SPARE_COUNT_DIR := build/spare_count

.PHONY: spare-count
spare-count: $(FINAL_DIR)/ascoli_rnnt.odb
	@mkdir -p $(SPARE_COUNT_DIR)
	@first=""; status=0; \
	for entry in $(SPARE_STAGES); do \
		stage=$${entry%%:*}; odb=$${entry#*:}; \
		STAGE=$$stage ODB=$$odb OUTPUT=$(SPARE_COUNT_DIR)/$$stage.txt $(OPENROAD_EXE) -exit \
			scripts/spare_count.tcl > $(SPARE_COUNT_DIR)/$$stage.log 2>&1 || { tail -5 $(SPARE_COUNT_DIR)/$$stage.log; exit 1; }; \
		grep "^spare count:" $(SPARE_COUNT_DIR)/$$stage.log || { echo "spare count: no count for $$stage"; exit 1; }; \
		test -s $(SPARE_COUNT_DIR)/$$stage.txt || { echo "spare count: no spares in $$stage"; status=1; }; \
		if [ -z "$$first" ]; then first=$$stage; \
		elif ! cmp -s $(SPARE_COUNT_DIR)/$$first.txt $(SPARE_COUNT_DIR)/$$stage.txt; then \
			echo "spare count: $$stage differs from $$first:"; \
			diff $(SPARE_COUNT_DIR)/$$first.txt $(SPARE_COUNT_DIR)/$$stage.txt | head -5; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare count: PASS, every stage holds the spares of $$first"; \
	else echo "spare count: FAIL"; fi; exit $$status

# Keep-out on the routed layout
.PHONY: check-keepout
check-keepout: $(FINAL_DIR)/ascoli_rnnt.odb
	$(PYTHON) scripts/check_keepout_wires.py $(FINAL_DIR)/ascoli_rnnt.def

# The base's layout is signed off at both grades, and so is metal change 1 on it. The four runs go in two
# waves of two, the change's first, since four side by side would need more memory than the machine has.
# Each run's log is in build/signoff-logs, and the target fails if any run does.
SIGNOFF_CONFIG_1250 := signoff/ascoli_rnnt_1250.toml
SIGNOFF_WAVE_1 := signoff/ascoli_rnnt_m1.toml signoff/ascoli_rnnt_1250_m1.toml
SIGNOFF_WAVE_2 := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1250)

signoff: final views check-plain-sdc check-abstract scan-flush reset-xcheck stall-netlist check-floorplan-final \
	check-keepout spare-count m1-synth m1-layout m1-views m1-scan-flush m1-check-bad-cut m1-check-keepout \
	m1-check-floorplan-final m1-reset-xcheck m1-stall-netlist m1-check-keepout-bad
	@mkdir -p build/signoff-logs
	status=0; \
	for wave in "$(SIGNOFF_WAVE_1)" "$(SIGNOFF_WAVE_2)"; do \
		pids=""; \
		for config in $$wave; do \
			signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-logs/$$(basename $$config .toml).log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for config in $(SIGNOFF_WAVE_1) $(SIGNOFF_WAVE_2); do cat build/signoff-logs/$$(basename $$config .toml).log; done; \
	exit $$status
