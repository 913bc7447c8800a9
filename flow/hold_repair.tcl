# Hold repair in a session of one mode, at one corner or both
#
# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, so a two-corner session sees phantom
# hold misses into the divided clocks and hides real ones out of them. The
# functional mode is therefore repaired one corner at a time. Mode shift has
# no divided clock, and its session takes both corners. Its constraints hold
# scan_en at 1, so the paths from QN to SI are repaired with the skew that
# scan_clk sees, without the root gate and the dividers.

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(HOLD_CORNER)
if { $corner == "both" } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
  set libraries [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
  foreach library $libraries {
    read_liberty $library
  }
}

read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
