# Tree balance and setup repair at SS
#
# Sign-off times setup at SS only, and with both corners loaded a divided
# clock takes the slow corner's latency up to its divider at the fast corner
# too, so the trees are balanced and setup is repaired with the slow corner
# alone. Hold follows one corner a session (flow/hold_repair.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Mean late arrival of a set of clock pins at the slow corner, in ps
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Core and divided trees
# The divided heads are longer by the divider and its inverter, and the three
# trees differ in spread. The divided sinks belong after the core sinks, and
# the crossing pairs within 80 ps of each other. A divided tree that comes
# early gets a buffer at its root, and the core tree gets small ones while
# the later divided tree is over 60 ps behind and the earlier one over 15 ps.
# Every core buffer adds to the core insertion, so the steps are small.
proc root_pin { mux } {
  set root [[[ord::get_db_block] findITerm u_clocking/$mux/u_ao/Y] getNet]
  foreach iterm [$root getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc delay_root { mux } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [root_pin $mux] \
    -buffer_name ${mux}_delay -net_name ${mux}_root
  estimate_parasitics -placement
}

set core_sinks [all_registers -clock_pins -clock clk_core]
set div2_sinks [all_registers -clock_pins -clock clk_div2]
set div4_sinks [all_registers -clock_pins -clock clk_div4]
set root_buffers {}
for { set step 0 } { $step < 10 } { incr step } {
  set core_mean [mean_arrival $core_sinks]
  set div2_lead [expr { [mean_arrival $div2_sinks] - $core_mean }]
  set div4_lead [expr { [mean_arrival $div4_sinks] - $core_mean }]
  if { $div2_lead < 0 } {
    delay_root u_div2_mux
    lappend root_buffers u_div2_mux
  } elseif { $div4_lead < 0 } {
    delay_root u_div4_mux
    lappend root_buffers u_div4_mux
  } elseif { max($div2_lead, $div4_lead) > 60 && min($div2_lead, $div4_lead) > 15 } {
    delay_root u_core_mux
    lappend root_buffers u_core_mux
  } else {
    break
  }
}
puts [format "Clock tree: root buffers {%s}, divided means %.1f and %.1f ps after the core's %.1f ps" \
  $root_buffers $div2_lead $div4_lead $core_mean]

# Ungated flops
# The stop, reset and reference flops run on the clock pin's own net, ahead
# of the root gate, so they would be clocked a whole tree earlier than the
# core registers that they exchange data with. A chain of buffers in front of
# them brings their arrival to within 25 ps of the core tree's mean, so their
# skew stays within the clock's limit while their insertion stays below the
# core tree's latest sinks.
set port_net [[$block findBTerm clk_core] getNet]
set ungated {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [[$iterm getMTerm] getIoType] == "INPUT" && ![string match "ICG*" [$master getName]] } {
    lappend ungated [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set core_pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  if { [lsearch -exact $ungated $pin] < 0 } {
    lappend core_pins $pin
  }
}

# The chain starts with a buffer that takes the flops off the pin's net, which
# speeds up the root gate, so the core mean is measured again at every stage.
set loads $ungated
set stages 0
while { [mean_arrival $ungated] < [mean_arrival $core_pins] - 25 && $stages < 24 } {
  set cell [expr { $stages == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ungated_delay \
    -net_name ungated_clock]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
  incr stages
  estimate_parasitics -placement
}
puts [format "Clock tree: %d ungated flops behind %d buffers, late arrival %.1f ps against the core's %.1f ps" \
  [llength $ungated] $stages [mean_arrival $ungated] [mean_arrival $core_pins]]

# Constraints again
# The budgets count from the mean arrival, which the buffers above moved
read_sdc $::env(HOLD_SDC_FILE)
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 1
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
