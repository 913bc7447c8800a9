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


# Share of a region's sinks that one branch of the H-tree may take. With the
# default of 0.6, the clk_div4 tree's top split (213 grid port sinks in the
# west, 863 egress sinks in the east) put about 200 egress flops on the
# western branch, whose leaves then hung on wires of 90 to 125 um and came
# up to 60 ps after the eastern leaves (routed layout of 2c9869d). At 1.0
# the split follows the sinks' places alone. On the placement estimate of
# this netlist, 0.9 and 1.0 brought the clk_div4 skew from 57.6 to 49.1 and
# 47.0 ps, and 1.0 gave the smaller spread in mode shift (55.2 against
# 74.4 ps).
export CTS_CLUSTERING_UNBALANCE = 1.0
