# Clock tree settings

# The macro clock pins come off the roots before the tree and join the
# register trees after it. The dividers take SLVT flops.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl

# Repair runs in the post-tree hook, once the constraints have been read again
# with the built tree, because the port budgets follow the mean clock arrival.
# The stage erases SDC_FILE, so the hook gets the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FUNC_SDC_FILE          = $(SDC_FILE)

# Tree buffers in SLVT. With LVT buffers the core tree of six to seven levels
# put its latest sinks at 370 ps and the latest clk_div4 sinks at 432 ps at SS,
# over the 350 and 420 ps limits.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

