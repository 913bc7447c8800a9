# Global and detailed routing settings

# The tree is guided on M5 to M7. M6 and M7 alone would take 20 ps off the
# divided trees' insertion, but the grid takes most of M7 and all of it west
# of the keep-out's edge. The router still takes the leaf ends down to M2 and
# M3, which is why the estimates before extraction use the calibrated clock
# wire model of flow/set_rc.tcl and not M5's values.
export MIN_CLK_ROUTING_LAYER = M5

# Layers and capacity for the global router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# No repair in the global-route session. It loads both corners, where the
# divided clocks take the slow corner's latency up to their divider at the
# fast corner too, so its hold repair chases misses that a single corner does
# not show. Hold is repaired one corner at a time after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
