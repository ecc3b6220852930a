# Post-route ECO stage, between detailed routing and the final stage

# Start
# The stage reads the routed database, so that the final stage, which writes the GDS, the netlist, the
# parasitics and the views, runs once on the changed layout. The route stage writes no SPEF, so the
# stage extracts its own unless ECO_START_SPEF names one that belongs to the database.
ECO_START_ODB ?= $(ROUTE_DIR)/ascoli_rnnt.odb
ECO_START_SPEF ?=
ECO_EDITS ?=
ECO_ROUTE_DRC ?= $(ROUTE_DIR)/drc.rpt

# Libraries of both corners, LVT and SLVT
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_MACRO_LIBS := $(ECO_KIT)/lib/NLDM/fakeram7_256x256.lib $(ECO_KIT)/lib/NLDM/fakeram7_64x256.lib
eco_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(ECO_MACRO_LIBS)
ECO_LEFS := $(ECO_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Repair settings
# The margins are those of the route stage's repairs. The flow's list bars the clock gates, and the SLVT
# scan flops are barred as well, so that no sizing moves a register off LVT.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_L
ECO_DONT_USE := $(DONT_USE) SDFH*_SL

ECO_INPUTS := $(ECO_START_ODB) $(ECO_START_SPEF) $(ECO_EDITS) $(ECO_ROUTE_DRC) flow/eco.tcl flow/parasitics.tcl constraints/func.sdc

# The route stage copies its violation report beside the routed database
$(ROUTE_DIR)/drc.rpt: $(ROUTE_DIR)/ascoli_rnnt.odb
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

# Keep the checksum of the inputs and the clock grade
$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "clock grade $(CLOCK_GRADE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Repair and route the changes
$(ECO_DIR)/ascoli_rnnt.odb: $(ECO_DIR)/inputs.sha256
	@echo "eco: $(ECO_START_ODB) at clock grade $(CLOCK_GRADE)"
	rm -f $@
	PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(ECO_KIT) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
		MAX_ROUTING_LAYER=M7 ECO_START_ODB=$(ECO_START_ODB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_EDITS=$(ECO_EDITS) \
		ECO_ROUTE_DRC=$(ECO_ROUTE_DRC) \
		ECO_LEFS="$(ECO_LEFS)" ECO_SLOW_LIBS="$(call eco_libs,SS)" ECO_FAST_LIBS="$(call eco_libs,FF)" \
		ECO_DONT_USE="$(ECO_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_DIR=$(ECO_DIR) ECO_OUTPUT_ODB=$@ \
		$(OPENROAD_EXE) -exit -threads $(THREADS) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@touch $@
	@cat $(ECO_DIR)/eco.txt

.PHONY: eco
eco: $(ECO_DIR)/ascoli_rnnt.odb
