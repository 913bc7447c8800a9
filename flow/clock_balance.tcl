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

source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]

# The trees are measured without the OCV derates, as the clock tree check
# reads them, until the constraints are read again before setup repair.
unset_timing_derate
set register_pairs [crossing_register_pairs]

# Macro clock pins by arrival
# The post-tree script hangs each macro on a strong buffer two levels above
# its nearest leaf. Where the branches of a tree differ, that clocked a
# macro up to 30 ps before the earliest flop of its clock, and the macro then
# set the clock's skew. Each macro clock pin that timing sees as a register
# clock pin (not the register files' write clocks, which have no arc to an
# output) is moved. Its buffer takes its clock one level higher
# while the macro comes more than 5 ps after the mean flop arrival of its
# tree, and then gets delay stages at its input until the macro comes at
# most 7 ps before that mean. The flops and the macro then move together
# with the delay stages at the tree's root below.
set macro_pins {}
array set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [get_full_name $pin]
  if { [string match "u_clocking/div?_q*" $name] } {
    continue
  }
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend macro_pins $pin
  } else {
    lappend flop_pins([net_clock_domain [$iterm getNet] $name]) $pin
  }
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set buffer [net_driver [$iterm getNet]]
  if { $buffer == "NULL" || ![string match "macro_clock_buffer_*" [$buffer getName]] } {
    utl::error FLW 703 "Clock tree: $name is not on a macro clock buffer"
  }
  set domain [net_clock_domain [$iterm getNet] $name]
  set target [mean_arrival $flop_pins($domain)]
  set before [get_property $pin arrival_max_rise]
  set levels 0
  while { [get_property $pin arrival_max_rise] > $target + 5 && $levels < 3 } {
    set source_driver [net_driver [[$buffer findITerm A] getNet]]
    if { $source_driver == "NULL" || ![string match "clkbuf_*" [$source_driver getName]] } {
      break
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$source_driver findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
  }
  # A net named like its buffer breaks the SPEF's node names
  set stages 0
  while { [get_property $pin arrival_max_rise] < $target - 7 && $stages < 8 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name macro_clock_delay -net_name macro_clock_delayed
    estimate_parasitics -placement
    incr stages
  }
  puts [format "Clock tree: %s %.1f -> %.1f ps (%s flops' mean %.1f ps), %d levels up, %d delay stages" \
    $name $before [get_property $pin arrival_max_rise] $domain $target $levels $stages]
}

# Core and divided trees
# The divided heads are longer by the divider and its inverter, so a divided
# tree that still comes out ahead of the core tree gets a buffer at its root.
# The core tree then gets small delay stages at its root: each one takes
# insertion margin on clk_core and gives margin on the crossing pairs, which
# carry the skew limit across the clocks. Stages go in while the smaller of
# the two margins grows, read without the OCV derates as the clock tree check
# reads them. Pairs with the ungated flops are left out here, since those
# flops are placed against the core mean below.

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

# Crossing leaves
# A crossing pair's skew follows where its two registers sit in their
# trees. On the routed layout of 2c9869d the worst pairs ran between
# scheduler registers on a clk_core leaf 6 ps before the core mean and grid
# port registers on a clk_div4 leaf 20 ps after the clk_div4 mean, and on
# the placement estimate the worst clk_div2 to clk_core pair ran from the
# latest clk_div2 register to the earliest clk_core sink. Once the root
# stages have set the trees against each other, the clk_core side of every
# pair across clk_core is still the earlier one. A clk_core leaf that holds
# a register of such a pair therefore gets a delay stage at its input, one
# round at a time, while its pairs' worst skew is over 40 ps, one stage
# more would lower it, and its sinks, a stage later, would come no later
# than the latest clk_core sink after the root stages, so that the core
# tree's latest sink does not move. Where the registers hang on a net that
# also drives tree buffers, only those registers move behind the stage,
# since the net's stage would delay the subtree too. A stage is predicted
# at 18 ps (a BUFx2 at SS) until the leaf's own stage has been measured.
set leaf_pairs [dict create]
set leaf_probe [dict create]
set leaf_sinks [dict create]
set leaf_pad [dict create]
set leaf_mixed [dict create]
foreach pair $register_pairs {
  lassign $pair launch capture launch_tree capture_tree
  if { $launch_tree eq "ungated" || $capture_tree eq "ungated" } {
    continue
  }
  # Sign of the change of the pair's skew when the clk_core side comes later
  if { $launch_tree eq "core" && $capture_tree ne "core" } {
    set core_pin $launch
    set sign -1
  } elseif { $capture_tree eq "core" && $launch_tree ne "core" } {
    set core_pin $capture
    set sign 1
  } else {
    continue
  }
  set leaf [[sta::sta_to_db_pin [get_pins $core_pin]] getNet]
  set driver [net_driver $leaf]
  if { $driver == "NULL" || ![string match "clkbuf_*" [$driver getName]] } {
    continue
  }
  set name [$leaf getName]
  dict lappend leaf_pairs $name [list $launch $capture $sign]
  dict set leaf_probe $name $core_pin
  if { ![dict exists $leaf_sinks $name] } {
    # Dummy loads have no output net
    set sinks {}
    set subtree 0
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      if { [string match "BUF*" [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL" } {
        set subtree 1
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set leaf_mixed $name $subtree
    dict set leaf_sinks $name [expr { $subtree ? {} : $sinks }]
    dict set leaf_pad $name [expr { $subtree ? {} : [list "[$driver getName]/A"] }]
  }
  # On a net with a subtree, only the crossing registers count and move
  if { [dict get $leaf_mixed $name] && [lsearch -exact [dict get $leaf_sinks $name] $core_pin] < 0 } {
    dict lappend leaf_sinks $name $core_pin
  }
}
proc leaf_worst { entries { move 0.0 } } {
  set worst 0.0
  foreach entry $entries {
    lassign $entry launch capture sign
    set skew [expr { [get_property [get_pins $capture] arrival_max_rise] \
      - [get_property [get_pins $launch] arrival_max_rise] + $sign * $move }]
    set worst [expr { max($worst, abs($skew)) }]
  }
  return $worst
}
set core_bound [lindex [dict get [tree_arrivals] core] 3]
set stage_of [dict create]
set padded_leaves [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  set chosen {}
  dict for {leaf_name entries} $leaf_pairs {
    set stage [expr { [dict exists $stage_of $leaf_name] ? [dict get $stage_of $leaf_name] : 18.0 }]
    set worst [leaf_worst $entries]
    set leaf_latest 0.0
    foreach pin [dict get $leaf_sinks $leaf_name] {
      set leaf_latest [expr { max($leaf_latest, [get_property [get_pins $pin] arrival_max_rise]) }]
    }
    if { $worst > 40.0 && [leaf_worst $entries $stage] < $worst - 2.0 && $leaf_latest + $stage <= $core_bound } {
      lappend chosen $leaf_name
    }
  }
  if { [llength $chosen] == 0 } {
    break
  }
  set before [dict create]
  foreach leaf_name $chosen {
    set probe [dict get $leaf_probe $leaf_name]
    dict set before $leaf_name [get_property [get_pins $probe] arrival_max_rise]
    # A net with a subtree gives its registers to the first stage, and later
    # stages go ahead of that one
    set pad [dict get $leaf_pad $leaf_name]
    if { [llength $pad] == 0 } {
      set pad [dict get $leaf_sinks $leaf_name]
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pad] \
      -buffer_name crossing_leaf_delay -net_name crossing_leaf_clock]
    if { [llength [dict get $leaf_pad $leaf_name]] == 0 } {
      dict set leaf_pad $leaf_name [list "[get_name $buffer]/A"]
    }
    dict incr padded_leaves $leaf_name
  }
  estimate_parasitics -placement
  foreach leaf_name $chosen {
    dict set stage_of $leaf_name [expr { [get_property [get_pins [dict get $leaf_probe $leaf_name]] arrival_max_rise] \
      - [dict get $before $leaf_name] }]
  }
  puts [format "Clock tree: crossing leaves, round %d: %d leaves get a delay stage" $round [llength $chosen]]
}
dict for {leaf_name stages} $padded_leaves {
  puts [format "Clock tree: crossing leaf %s, %d stages, the last of %.1f ps, worst pair %.1f ps" $leaf_name \
    $stages [dict get $stage_of $leaf_name] [leaf_worst [dict get $leaf_pairs $leaf_name]]]
}
set margins [balance_margins $register_pairs]
puts [format "Clock tree: after the crossing leaves, clk_core latest %.1f ps, worst crossing pair %.1f ps" \
  [lindex $margins 1] [lindex $margins 2]]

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
