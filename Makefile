# Ascoli-RNNT build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/ascoli_rnnt.toml
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all model tables cases model-test bench early layout-picture ci clean

all: place

# Reference model and generated files
model: model-test

# The model takes every folder of tests/cases for a case, so its test runs on a copy that sees release 1.1's
# cases alone (release-model-test in eco/eco.mk).
model-test: release-model-test

tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench and RTL checks of the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-bench

# Implementation flow (synthesis, floorplan, placement, routing)
include tools/tools.mk
include flow/flow.mk
include tools/backend-tools.mk
include flow/backend.mk
include flow/eco.mk

# Release 1.2 ECO
include eco/eco.mk

# Constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/place/ascoli_rnnt.def --out $(BUILD)/signoff-early

# Small layout picture for the README
layout-picture: final
	convert $(BUILD)/final/ascoli_rnnt.png -resize 800x -colors 32 PNG8:doc/images/ascoli_rnnt_final.png

# Continuous integration: checks on the sources of release 1.1 and of the ECO, then the flow through placement
ci: model-test bench eco-sources eco-model-test eco-bench place equiv early check-floorplan

clean:
	rm -rf $(BUILD)/*
