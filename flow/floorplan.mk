# Floorplan settings

# Die and core are the fixed outline of the plan, set before initialization.
# The keep-out, scan replacement, pins, macros, channel blockages and grid are
# the project's own hooks.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/keepout.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/channels.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Starting utilization as the plan counts it: cells, taps and macros over the
# core less the keep-out. The floorplan check holds the placed netlist to it.
export TARGET_UTILIZATION = 53

# The macro script sets every spacing itself, so the macro halo only keeps
# rows off the macro edges. Rows in a 14 um channel stay long enough for taps.
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
