# Placement and repair settings

# Macros and the keep-out take most of the core, so the free area is only
# about a third full. A density of 0.55 keeps related logic together without
# crowding the channel mouths.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Sign-off reads each corner alone, while the flow sees both at once, so
# small margins cover the difference that was seen on small blocks.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 20

# Buffers and ties added after the grid get their supply pins connected
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# Scan chains are stitched by location once the cells have their global places,
# and the spare cells are added after them, off the chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Ahead of repair and legalization, the clocking unit moves to the clock pin
# and the test ports get their input buffers and buffer trees
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_repair_pre.tcl
