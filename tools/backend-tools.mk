# Tool options for the clock tree and the later layout stages

# Clock tree options of the layout tool
# Skew is bounded so that the tree does not spend it on timing, since the port registers must stay
# within 5% of the period of the mean arrival. The sink slew aim keeps the clock pins under 60 ps at the
# typical corner. The tree takes LVT buffers only, so that its latency does not move with the data cells'
# threshold swaps.
CTS_BUFFERS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
ROUTE_TOOL_VARS := CTS_ARGS="-max_skew 30 -max_sink_slew 55 -buf_list {$(CTS_BUFFERS)}"

# Layers of the spare tie nets
# The router's own per-net layer range holds the tie nets to M2 to M4 in global and detailed routing.
ROUTE_TOOL_VARS += SPARE_ROUTING_TCL=$(PROJECT_ROOT)/tools/spare_routing.tcl \
	PRE_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/spare_routing.tcl

# Repair on routed wires
# The layout tool's own repair extracts the routed wires, mends hold and setup, and routes the changes. It
# keeps 5 ps of hold in hand, since the global route estimate left the shortest scan paths within 1 ps.
ROUTE_TOOL_VARS += POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/route_repair.tcl

# Simulator commands of the design's own checks
# Both run the simulator in four states. Netlists run without the cell models' timing checks, since the
# models carry zero delays.
RTL_SIMULATOR := poppy sim --seed 1 --top {top} -f {files}
NETLIST_SIMULATOR := poppy sim -nospecify --seed 1 --top {top} -f {files}
