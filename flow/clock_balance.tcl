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

# Ungated flops
# The stop, reset and reference flops run on the clock pin's own net, ahead
# of the root gate, so they would be clocked a whole tree earlier than the
# core registers that they exchange data with. A buffer takes them off the
# pin's net first, which speeds up the root gate and every tree behind it by
# about 30 ps, so it goes in before the trees are balanced.
set port_net [[$block findBTerm clk_core] getNet]
set ungated {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [[$iterm getMTerm] getIoType] == "INPUT" && ![string match "ICG*" [$master getName]] } {
    lappend ungated [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $ungated -buffer_name ungated_delay \
  -net_name ungated_clock]
set loads [get_pins -of_objects $buffer -filter "direction == input"]
estimate_parasitics -placement

# Core and divided trees
# The divided heads are longer by the divider and its inverter, so a divided
# tree that still comes out ahead of the core tree gets a buffer at its root.
# The core tree then gets small delay stages at its root: each one takes
# insertion margin on clk_core and gives margin on the crossing pairs, which
# carry the skew limit across the clocks. Stages go in while the smaller of
# the two margins grows, read without the OCV derates as the clock tree check
# reads them. Pairs with the ungated flops are left out here, since those
# flops are placed against the core mean below.
source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]

set core_limit 350.0
set skew_limit 80.0

proc root_pin { mux } {
  set root [[[ord::get_db_block] findITerm u_clocking/$mux/u_ao/Y] getNet]
  foreach iterm [$root getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc delay_root { mux } {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [root_pin $mux] \
    -buffer_name ${mux}_delay -net_name ${mux}_root]
  estimate_parasitics -placement
  return [get_name $buffer]
}

proc balance_margins { register_pairs } {
  upvar core_limit core_limit skew_limit skew_limit
  array set tree [tree_arrivals]
  set core_latest [lindex $tree(core) 3]
  set worst 0.0
  foreach pair [crossing_pairs $register_pairs] {
    lassign $pair launch capture skew
    if { $launch ne "ungated" && $capture ne "ungated" } {
      set worst [expr { max($worst, abs($skew)) }]
    }
  }
  return [list [expr { min($core_limit - $core_latest, $skew_limit - $worst) }] $core_latest $worst]
}

unset_timing_derate
set register_pairs [crossing_register_pairs]
set core_sinks [all_registers -clock_pins -clock clk_core]
set div2_sinks [all_registers -clock_pins -clock clk_div2]
set div4_sinks [all_registers -clock_pins -clock clk_div4]
# A stage count given by the Makefile replaces the search, for a layout whose
# routed trees showed the estimate wrong by more than a stage.
set core_stage_count [expr { [info exists ::env(CLOCK_CORE_STAGES)] ? $::env(CLOCK_CORE_STAGES) : "" }]
set root_buffers {}
set margins [balance_margins $register_pairs]
for { set step 0 } { $step < 12 } { incr step } {
  set core_mean [mean_arrival $core_sinks]
  set div2_lead [expr { [mean_arrival $div2_sinks] - $core_mean }]
  set div4_lead [expr { [mean_arrival $div4_sinks] - $core_mean }]
  if { $div2_lead < 0 } {
    delay_root u_div2_mux
    lappend root_buffers u_div2_mux
    set margins [balance_margins $register_pairs]
    continue
  }
  if { $div4_lead < 0 } {
    delay_root u_div4_mux
    lappend root_buffers u_div4_mux
    set margins [balance_margins $register_pairs]
    continue
  }
  set core_stages [llength [lsearch -all $root_buffers u_core_mux]]
  if { $core_stage_count ne "" && $core_stages >= $core_stage_count } {
    break
  }
  set buffer [delay_root u_core_mux]
  set trial [balance_margins $register_pairs]
  puts [format "Clock tree: core stage %d, smallest margin %.1f -> %.1f ps" \
    $core_stages [lindex $margins 0] [lindex $trial 0]]
  if { $core_stage_count eq "" && [lindex $trial 0] <= [lindex $margins 0] } {
    remove_chain_buffer $buffer
    estimate_parasitics -placement
    break
  }
  lappend root_buffers u_core_mux
  set margins $trial
}
set margins [balance_margins $register_pairs]
set core_mean [mean_arrival $core_sinks]
puts [format "Clock tree: root buffers {%s}, divided means %.1f and %.1f ps after the core's %.1f ps" \
  $root_buffers [expr { [mean_arrival $div2_sinks] - $core_mean }] \
  [expr { [mean_arrival $div4_sinks] - $core_mean }] $core_mean]
puts [format "Clock tree: clk_core latest %.1f ps (limit %.0f), worst crossing pair %.1f ps (limit %.0f)" \
  [lindex $margins 1] $core_limit [lindex $margins 2] $skew_limit]

# Ungated delay chain
# Further buffers bring the ungated flops to within 25 ps of the core tree's
# mean, so their skew stays within the clock's limit while their insertion
# stays below the core tree's latest sinks.
set core_pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  if { [lsearch -exact $ungated $pin] < 0 } {
    lappend core_pins $pin
  }
}
set stages 1
while { [mean_arrival $ungated] < [mean_arrival $core_pins] - 25 && $stages < 24 } {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name ungated_delay \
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
