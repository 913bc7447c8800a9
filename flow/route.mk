# Global and detailed routing settings

# The clock wires are estimated on M5 until extraction, so the router keeps
# the clock nets on M5 to M7, where that estimate holds.
export MIN_CLK_ROUTING_LAYER = M5

# Layers and capacity for the global router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# No repair in the global-route session. It loads both corners, where the
# divided clocks take the slow corner's latency up to their divider at the
# fast corner too, so its hold repair chases misses that a single corner does
# not show. Hold is repaired one corner at a time after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
