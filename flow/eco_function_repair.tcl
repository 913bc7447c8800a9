# Repair of the patched database at one corner of one mode, before its route
#
# The release's repair (flow/eco.tcl) reads the miss lists of checks that
# need a routed database; this one repairs every endpoint under the margins.
# All repair comes before the one detailed route of the ECO: on a database
# that an in-session detailed route wrote, repair_timing after
# estimate_parasitics stops with EST-0104 (inconsistent parasitics state),
# and a second incremental route stops on the first one's wires.

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set session ${mode}_$corner
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

set libraries [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# Parasitics
# A net that the patch or an earlier session changed has no wire yet and
# keeps its placement estimate. Every other net takes its values from the
# extraction of the patched database, made in a session of its own: a
# database that the extractor has run on comes back with wires that the
# detailed router cannot start from.
source $::env(LAYER_PARASITICS_FILE)

# The placement estimate read a new read-decode net of the register file
# under 272 ps where extraction found 330 ps after the route, so the changed
# nets are estimated with the signal wire's resistance and capacitance
# scaled up. The extracted nets are not affected.
set corner [sta::cmd_scene]
set resistance [expr { [est::wire_signal_resistance $corner] * $::env(ECO_ESTIMATE_SCALE) }]
set capacitance [expr { [est::wire_signal_capacitance $corner] * $::env(ECO_ESTIMATE_SCALE) }]
est::set_h_wire_signal_rc_cmd $corner $resistance $capacitance
est::set_v_wire_signal_rc_cmd $corner $resistance $capacitance
puts "ECO repair: estimate with signal wire $resistance ohm/m, $capacitance F/m"
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc worst { path_delay } {
  sta::time_sta_ui [sta::worst_slack_cmd $path_delay]
}

remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Hold at the fast corner
set hold_before [worst min]
puts [format "ECO repair %s: worst hold %.2f ps before" $session $hold_before]
if { $corner == "fast" && $hold_before < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Slew and capacitance at each corner
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) \
  -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -verbose

# Setup at the slow corner, by sizing
if { $corner == "slow" } {
  set setup_before [worst max]
  puts [format "ECO repair %s: worst setup %.2f ps before" $session $setup_before]
  if { $setup_before < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
  }
}

# Legalization of new and resized cells, the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists routed($name)] && [lindex $routed($name) 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set buffers 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed($name)] } {
    incr buffers
  } elseif { [lindex $routed($name) 0] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [lindex $routed($name) 1] != [$inst getLocation] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend changed $net
    }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set report [open $::env(REPORTS_DIR)/5_5_function_repair_$session.txt w]
puts $report "session $session"
puts $report "buffers $buffers"
puts $report "resized $resized"
puts $report "moved $moved"
puts $report "nets [llength $changed]"
puts $report [format "hold %.2f %.2f" $hold_before [worst min]]
if { $corner == "slow" } {
  puts $report [format "setup %.2f %.2f" $setup_before [worst max]]
}
close $report
puts "ECO repair $session: $buffers new cells, $resized resized, $moved moved, [llength $changed] nets to route"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
