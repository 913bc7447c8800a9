# After the tree: macro clock pins on the register trees, the built tree's
# constraints and repair at both corners

set block [ord::get_db_block]

# Leaves of a tree
# A leaf is a net of the tree whose loads include a clock sink rather than
# another tree buffer.
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match "BUF*" [[$inst getMaster] getName]] } {
        # Dummy loads are buffers with a free output
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } else {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Macro clock pins
# Each pin that was taken off a root joins the nearest leaf of that root's
# tree, so the macro is clocked with the registers beside it.
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root] {
    set place [driver_place $leaf]
    if { $place == {} } {
      continue
    }
    set distance [expr { abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 701 "Clock tree: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on leaf %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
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
# trees differ in spread. The divided sinks belong up to 50 ps after the core
# sinks, so a buffer goes in at the root of whichever tree is short until the
# divided means lie within that window behind the core mean.
proc root_pin { mux } {
  set root [[[ord::get_db_block] findITerm u_clocking/$mux/u_ao/Y] getNet]
  foreach iterm [$root getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc delay_root { mux } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [root_pin $mux] \
    -buffer_name ${mux}_delay -net_name ${mux}_root
  estimate_parasitics -placement
}

set core_sinks [all_registers -clock_pins -clock clk_core]
set div2_sinks [all_registers -clock_pins -clock clk_div2]
set div4_sinks [all_registers -clock_pins -clock clk_div4]
set root_buffers {}
for { set step 0 } { $step < 6 } { incr step } {
  set core_mean [mean_arrival $core_sinks]
  set div2_lead [expr { [mean_arrival $div2_sinks] - $core_mean }]
  set div4_lead [expr { [mean_arrival $div4_sinks] - $core_mean }]
  if { $div2_lead < 0 } {
    delay_root u_div2_mux
    lappend root_buffers u_div2_mux
  } elseif { $div4_lead < 0 } {
    delay_root u_div4_mux
    lappend root_buffers u_div4_mux
  } elseif { $div2_lead > 50 && $div4_lead > 50 } {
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
# them brings their arrival to the core tree's mean, so their skew stays
# within the clock's limit.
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
while { [mean_arrival $ungated] < [mean_arrival $core_pins] - 10 && $stages < 24 } {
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
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Setup repair at both corners
# Hold is repaired afterwards, one corner a session, because this session
# sees the divided clocks with mixed corners (see hold_repair.tcl).
repair_timing_helper -setup
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
