# Release 2.1 metal change 1 checks on the delivered layout and netlists

.PHONY: m1-check-keepout m1-check-floorplan-final m1-reset-xcheck m1-stall-netlist m1-check-keepout-bad

# Keep-out and corridor wiring of the change's layout
m1-check-keepout: $(M1_LAYOUT)/ascoli_rnnt.def
	$(PYTHON) scripts/check_keepout_wires.py $(M1_LAYOUT)/ascoli_rnnt.def

# Floorplan, chains, thresholds and routing layers of the change's final database
# The change's final database holds the base's routing obstructions again, so the check reads a DEF written
# from it. The change adds no cell, so the utilization at the floorplan is judged on the base's synthesized
# netlist, which is the one that was placed. The spare flops that the change uses must be on the chains.
m1-check-floorplan-final: $(M1_FINAL)/ascoli_rnnt.odb
	$(call EXPORT_DEF,$(M1_FINAL)/ascoli_rnnt.odb,$(M1_FINAL)/ascoli_rnnt_blockages.def)
	ROUTED=1 USED_SPARES=$(M1_LAYOUT)/spares_used.txt DEF=$(M1_FINAL)/ascoli_rnnt_blockages.def NETLIST=$(SYNTH_NETLIST) CONFIG=flow/config.mk \
		LIMITS=signoff/ascoli_rnnt.limits.toml openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Unknown outputs after reset: the patched RTL, the change's synthesized netlist and its final netlist
m1-reset-xcheck: m1-synth $(M1_LAYOUT)/ascoli_rnnt.def
	scripts/reset_xcheck --design eco/design_m1.json --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/reset_xcheck/rtl --simulator "$(RTL_SIMULATOR)"
	scripts/reset_xcheck --netlist $(M1_SYNTH_DIR)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/reset_xcheck/synth --simulator "$(NETLIST_SIMULATOR)"
	scripts/reset_xcheck --netlist $(M1_LAYOUT)/ascoli_rnnt.v --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/reset_xcheck/final --simulator "$(NETLIST_SIMULATOR)"

# The stall bench on the change's synthesized and final netlists
m1-stall-netlist: m1-synth $(M1_LAYOUT)/ascoli_rnnt.def
	scripts/bench_netlist --netlist $(M1_SYNTH_DIR)/ascoli_rnnt.v --bench tests/benches/stall_tb.sv --top stall_tb \
		--tests $(STALL_TESTS) --period-ns 0.8 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/stall_netlist/synth --simulator "$(NETLIST_SIMULATOR)"
	scripts/bench_netlist --netlist $(M1_LAYOUT)/ascoli_rnnt.v --bench tests/benches/stall_tb.sv --top stall_tb \
		--tests $(STALL_TESTS) --period-ns 0.8 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
		--work $(M1_DIR)/stall_netlist/final --simulator "$(NETLIST_SIMULATOR)"

# The keep-out checks seen failing on bad inputs
# A copy of the change's final database gets one M3 wire across the middle of the square. The wiring check
# must then fail on its DEF and the abstract step on the database. The floorplan check must fail on the
# change's database as the metal-only stage writes it, before the base's obstructions are added back.
M1_BAD_DIR := $(M1_DIR)/check_keepout_bad

m1-check-keepout-bad: $(M1_FINAL)/ascoli_rnnt.odb
	@rm -rf $(M1_BAD_DIR) && mkdir -p $(M1_BAD_DIR)
	ODB=$(M1_FINAL)/ascoli_rnnt.odb OUTPUT_ODB=$(M1_BAD_DIR)/planted.odb $(OPENROAD_EXE) -exit \
		scripts/plant_keepout_wire.tcl > $(M1_BAD_DIR)/plant.log 2>&1 || { tail -5 $(M1_BAD_DIR)/plant.log; exit 1; }
	@grep "^plant keep-out wire:" $(M1_BAD_DIR)/plant.log
	$(call EXPORT_DEF,$(M1_BAD_DIR)/planted.odb,$(M1_BAD_DIR)/planted.def)
	@if $(PYTHON) scripts/check_keepout_wires.py $(M1_BAD_DIR)/planted.def > $(M1_BAD_DIR)/wires.log 2>&1; then \
		echo "m1 check keep-out bad: FAIL, the wiring check passed the planted wire"; exit 1; fi
	@grep -q "planted_keepout_wire M3 in the keep-out" $(M1_BAD_DIR)/wires.log \
		|| { echo "m1 check keep-out bad: FAIL, the wiring check failed for another reason"; cat $(M1_BAD_DIR)/wires.log; exit 1; }
	@echo "m1 check keep-out bad: wiring check failed as it must: $$(grep FAIL $(M1_BAD_DIR)/wires.log)"
	@if ODB=$(M1_BAD_DIR)/planted.odb OUTPUT=$(M1_BAD_DIR)/planted.lef $(OPENROAD_EXE) -exit flow/abstract.tcl \
		> $(M1_BAD_DIR)/abstract.log 2>&1; then \
		echo "m1 check keep-out bad: FAIL, the abstract step passed the planted wire"; exit 1; fi
	@grep -q "FLW-0916.*planted_keepout_wire" $(M1_BAD_DIR)/abstract.log \
		|| { echo "m1 check keep-out bad: FAIL, the abstract step failed for another reason"; tail -5 $(M1_BAD_DIR)/abstract.log; exit 1; }
	@echo "m1 check keep-out bad: abstract step failed as it must: $$(grep FLW-0916 $(M1_BAD_DIR)/abstract.log)"
	$(call EXPORT_DEF,$(M1_LAYOUT)/ascoli_rnnt.odb,$(M1_BAD_DIR)/stage.def)
	@if ROUTED=1 USED_SPARES=$(M1_LAYOUT)/spares_used.txt DEF=$(M1_BAD_DIR)/stage.def NETLIST=$(SYNTH_NETLIST) CONFIG=flow/config.mk \
		LIMITS=signoff/ascoli_rnnt.limits.toml openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl \
		> $(M1_BAD_DIR)/floorplan.log 2>&1; then \
		echo "m1 check keep-out bad: FAIL, the floorplan check passed a database without the obstructions"; exit 1; fi
	@grep -q "^FAIL keepout_routing_blockage_M1:" $(M1_BAD_DIR)/floorplan.log \
		|| { echo "m1 check keep-out bad: FAIL, the floorplan check failed for another reason"; grep "^FAIL" $(M1_BAD_DIR)/floorplan.log; exit 1; }
	@echo "m1 check keep-out bad: floorplan check failed as it must:"; grep "^FAIL" $(M1_BAD_DIR)/floorplan.log
	@echo "m1 check keep-out bad: PASS, all three checks fail on their bad inputs"
