# Shift clock branches balanced against mode func
#
# In mode shift the tester drives scan_clk and clk_core with the same clock,
# so every tree and the ungated flops form one clock. The branch from
# scan_clk to the core tree's test mux gets delay until the ungated flops
# lead the core tree as they do in mode func. Each divided tree's branch gets delay until its mean
# sink arrival reaches the core tree's mean, in place of the divider that it
# bypasses. The balance is made at SS, like the tree's.

source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_chain.tcl]

# Sinks by tree
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sinks([net_clock_domain [$iterm getNet] [get_full_name $pin]]) $pin
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc pin_arrival { name } {
  get_property [get_pins $name] arrival_max_rise
}

proc delay_branch { mux } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_clocking/$mux/u_ao/A1] \
    -buffer_name ${mux}_shift_delay -net_name ${mux}_shift_clock
  estimate_parasitics -placement
}

# Core branch
# In mode func the ungated flops lead the core tree's mean by up to 25 ps,
# and the branch gets delay until they lead it by at least 15 ps here too.
set stages 0
while { [mean_arrival $sinks(core)] < [mean_arrival $sinks(ungated)] + 15 && $stages < 16 } {
  delay_branch u_core_mux
  incr stages
}
puts [format "Shift clock: core branch %d buffers, mean sink %.1f ps, ungated flops %.1f ps" $stages \
  [mean_arrival $sinks(core)] [mean_arrival $sinks(ungated)]]

# Divided branches
foreach {mux domain} {u_div2_mux div2 u_div4_mux div4} {
  set stages 0
  while { [mean_arrival $sinks($domain)] < [mean_arrival $sinks(core)] - 5 && $stages < 16 } {
    delay_branch $mux
    incr stages
  }
  puts [format "Shift clock: %s branch %d buffers, mean sink %.1f ps against the core's %.1f ps" $domain \
    $stages [mean_arrival $sinks($domain)] [mean_arrival $sinks(core)]]
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
