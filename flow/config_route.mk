# Clock tree, routing and finishing settings for ascoli_rnnt

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints read again once the tree is built
# The flow clears SDC_FILE before the clock tree stage, so the hooks take the path from here.
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# Repair margins, in ps
# Sign-off reads extracted wires one corner at a time, where the flow mixes both corners in one session,
# so both checks keep a little in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Timing repair runs in the hook, after the SRAM clock pins are back on the tree and the constraints
# have been read with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_report.tcl

# Antennas
# The ASAP7 technology LEF states no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# Fill cells
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/fill_prepare.tcl

# Finishing
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl

# Static IR drop
# The final report's own analysis is turned off, and the sign-off run alone measures the drop. The flow has
# neither the workload's activity nor the macros' stated power, and with its default sources and power it
# read 21% and 26% where the sign-off reads 2.38% at SS.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
