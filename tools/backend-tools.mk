# Tool options for the clock tree and the later layout stages

# Clock tree options of the layout tool
# Skew is bounded so that the tree does not spend it on timing, since the port registers must stay
# within 30 ps of the mean arrival. The sink slew aim keeps the clock pins under 60 ps at the typical corner.
ROUTE_TOOL_VARS := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 30 -max_sink_slew 55"
