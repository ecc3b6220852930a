# Ascoli-RNNT build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/ascoli_rnnt.toml
CONFIG_1250 := signoff/ascoli_rnnt_1250.toml
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

# Speed grade of the layout
# One layout serves the 1.1 GHz and the 1.25 GHz grades. It is built, placed and repaired against the faster
# one, and constraints/func.sdc reads the grade from here (CLOCK_GRADE=1100 gives the slower one's clock).
export CLOCK_GRADE ?= 1250

.PHONY: all model tables cases model-test bench early layout-picture ci clean

all: place

# Reference model and generated files
model: model-test

# The test decodes every case folder under tests/cases, the blank penalty's included.
model-test:
	$(PYTHON) model/test_model.py

tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench and RTL checks of the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-bench

# Runs of the benches beside the testbench, on the RTL
# The sign-off command runs these benches in its coverage and mutant checks. It counts a failing one there as
# a run that could not be judged, not as a catch, so its planted faults that only these runs show run them
# through these targets (signoff/ascoli_rnnt.common.toml). The period is the 1.1 GHz grade's, as in the
# sign-off's runs.
.PHONY: host-bench rounding-bench
host-bench:
	scripts/bench_netlist --rtl --bench tests/benches/host_tb.sv --top host_tb --tests reset_race \
		--period-ns 0.909 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --work $(BUILD)/extra_bench/host \
		--simulator "$(RTL_SIMULATOR)"

rounding-bench:
	scripts/bench_netlist --rtl --bench tests/benches/stall_tb.sv --top stall_tb --tests rounding \
		--period-ns 0.909 --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --work $(BUILD)/extra_bench/rounding \
		--simulator "$(RTL_SIMULATOR)"

# Implementation flow (synthesis, floorplan, placement, routing)
include tools/tools.mk
include flow/flow.mk
include tools/backend-tools.mk
include flow/backend.mk
include flow/eco.mk
include eco/m1.mk

# Constraints and taps on the placed design, against the faster grade's limits
early: place
	signoff run $(CONFIG_1250) --early $(BUILD)/place/ascoli_rnnt.def --out $(BUILD)/signoff-early

# Small layout picture for the README
layout-picture: final
	convert $(BUILD)/final/ascoli_rnnt.png -resize 800x -colors 32 PNG8:doc/images/ascoli_rnnt_final.png

# Picture of the spare groups for the README
# KLayout draws the die, the macros, the keep-out, the logic and every spare cell from the final DEF.
.PHONY: spare-picture
spare-picture: final
	DEF=$(BUILD)/final/ascoli_rnnt.def IMAGE=$(BUILD)/final/ascoli_rnnt_spares.png $${PYTHON_EXE:-python3} \
		flow/spare_picture.py > $(BUILD)/final/spare_picture.log 2>&1 || { cat $(BUILD)/final/spare_picture.log; exit 1; }
	@grep "^spare picture:" $(BUILD)/final/spare_picture.log
	convert $(BUILD)/final/ascoli_rnnt_spares.png -resize 800x -colors 32 PNG8:doc/images/ascoli_rnnt_spares.png

# Continuous integration
# Two branches run side by side: the model, the reset check and the sign-off command's source, bench,
# coverage and mutant checks; and synthesis and placement at the faster grade, followed by equivalence,
# the early sign-off of the placed design and the floorplan check. The floorplan check is also run on the
# placement with one spare group removed, and the placement hook on one with a design flop's clock pin left
# open, and both must fail.
CI_JOBS ?= 3

.PHONY: ci ci-checks ci-layout
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) -O ci-checks ci-layout

ci-checks: model-test reset-xcheck-rtl bench

ci-layout: equiv early check-floorplan check-floorplan-bad-spares check-setup-fault

clean:
	rm -rf $(BUILD)/*
