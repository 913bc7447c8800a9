# Liberty timing model of the routed block at one corner
#
# A session with both corners loaded gives the fast model the slow corner's
# clock-to-output, so each corner is written from a session of its own. The
# constraints have no set_driving_cell, because the model would otherwise
# count the clock port's driver into every arc.

set corner $::env(VIEW_CORNER)
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)

# The tree's insertion goes into the arcs from the clock pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fhtx_$corner -cell_name fhtx $::env(VIEWS_DIR)/fhtx_$corner.lib
