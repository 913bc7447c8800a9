# Synthesis settings

# The stock adder map puts FAx1 and HAxp5 cells into the multipliers, which
# are slow at SS, so adders are left to ABC. The area script maps to the
# cells for delay. On this design it gave 12 ps more slack on clk_core than
# the speed script, for 22% more cells. The early ABC pass of the generic
# synthesis is skipped, so that the final mapping sees the whole logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1
# Hierarchy is kept, so equal pipeline registers of different lanes are not
# merged across the die, every cell carries its module's name in reports, and
# the constraints find crossing registers under stable paths.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Crossing registers keep their RTL names (xo_, xi_) for the constraints
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
