# Liberty timing model of the routed block at one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set spef [file join $views fhtx_$corner.spef]
set view [file join $views fhtx_$corner.lib]

# The slow view serves setup and the fast view hold, so an output's
# clock-to-output is its latest arrival at SS and its earliest at FF.
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
  set output_side max
  set other_side min
} else {
  set libraries $::env(FAST_LIB_FILES)
  set output_side min
  set other_side max
}
foreach library $libraries {
  read_liberty $library
}

# The constraints come before the parasitics, because a load set after
# read_spef is timed wrongly.
read_db $::env(VIEW_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
read_spef $spef

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc port_arrival { path_end pin } {
  foreach point [get_property $path_end points] {
    if { [$point pin] == $pin } {
      return [$point arrival]
    }
  }
  error "no arrival at [get_full_name $pin] on its own path"
}

set signal_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] != "clk_core" } {
    lappend signal_inputs $port
  }
}
if { [llength [find_timing_paths -from $signal_inputs -to [all_outputs]]] > 0 } {
  error "a path runs from an input to an output, which the view cannot carry"
}

# Inputs
# Every arc is related to clk_core and counts from its edge at the pin. A port
# on clk_div2 or clk_div4 is timed against the clk_core edge on which its
# divided clock rises, which the top honours with a multicycle of one divided
# period for setup and none for hold. Setup is the latest data against the
# earliest capture clock and hold the earliest data against the latest, worst
# over every register reached.
set budget [dict create]
foreach port $signal_inputs {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if { ![$path_end is_check] } {
          error "$name reaches [get_full_name [get_property $path_end endpoint]] without a register check"
        }
        dict set budget $name [get_name [get_property $path_end startpoint_clock]]
        set data [expr { [$path_end data_arrival_time] - [port_arrival $path_end $pin] }]
        set clock [$path_end target_clk_delay]
        if { $check == "setup" } {
          set value [expr { $data - $clock + [$path_end margin] }]
        } else {
          set value [expr { $clock - $data + [$path_end margin] }]
        }
        if { $worst == "" || $value > $worst } {
          set worst $value
        }
      }
      if { $worst != "" } {
        set arc($name,$check,$transition) [format %.3f [ps $worst]]
      }
    }
  }
}

# Outputs
# Clock-to-output at each load of the table. Each load needs the parasitics
# read again, for the reason above.
foreach port [all_outputs] {
  set is_output([get_full_name $port]) 1
  set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if { $path_end != "" } {
    dict set budget [get_full_name $port] [get_name [get_property $path_end endpoint_clock]]
  }
}

set loads {1.25 2.5 5 10 20 40 80}
set spread 0.0
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $spef
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $output_side]
      if { $path == "NULL" } {
        continue
      }
      lappend arc($name,delay,$transition) [format %.3f [ps [$path arrival]]]
      lappend arc($name,slew,$transition) \
        [format %.3f [get_property $port slew_${output_side}_$transition]]
      set other [sta::vertex_worst_arrival_path_rf $vertex $transition $other_side]
      if { $other != "NULL" } {
        set spread [expr { max($spread, abs([ps [$other arrival]] - [ps [$path arrival]])) }]
      }
    }
  }
}

# Pins, capacitance and clock tree arcs
# write_timing_model gives the ports on the divided clocks no arc, since their
# clocks are generated inside the block, and its clk_core arcs came out 25 ps
# off the block's own slack, so only this much is taken from it. It runs last
# because it sets and removes input delays of its own.
set skeleton [file join $views fhtx_${corner}_skeleton.lib]
write_timing_model -library_name fhtx_$corner -cell_name fhtx $skeleton

# Library text
# The skeleton's own port arcs and templates are dropped and ours put in.
# Outputs get no pin capacitance, because the tables already hold the wire
# inside the block and the axis is the load outside it. The supply pins become
# pg_pin groups.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]

set counts [dict create]
dict for {name clock} $budget {
  dict incr counts $clock
}
set count_text {}
foreach clock [lsort [dict keys $counts]] {
  lappend count_text "$clock [dict get $counts $clock]"
}
if { $corner == "slow" } {
  set spread_text [format "Clock-to-output is the latest arrival, and the earliest is up to %.1f ps sooner." $spread]
} else {
  set spread_text [format "Clock-to-output is the earliest arrival, and the latest is up to %.1f ps later." $spread]
}

proc values { list } {
  return "values(\"[join $list {, }]\");"
}

proc arc_text { name } {
  upvar #0 arc arc
  set indent "      "
  set text {}
  foreach {check type} {setup setup_rising hold hold_rising} {
    if { ![info exists arc($name,$check,rise)] && ![info exists arc($name,$check,fall)] } {
      continue
    }
    lappend text "${indent}timing() {" "$indent  related_pin : \"clk_core\";" \
      "$indent  timing_type : $type;"
    foreach {transition group} {rise rise_constraint fall fall_constraint} {
      if { [info exists arc($name,$check,$transition)] } {
        lappend text "$indent  $group\(scalar) {" \
          "$indent    [values $arc($name,$check,$transition)]" "$indent  }"
      }
    }
    lappend text "$indent}"
  }
  if { [info exists arc($name,delay,rise)] || [info exists arc($name,delay,fall)] } {
    lappend text "${indent}timing() {" "$indent  related_pin : \"clk_core\";" \
      "$indent  timing_type : rising_edge;"
    foreach {transition delay slew} {rise cell_rise rise_transition fall cell_fall fall_transition} {
      if { [info exists arc($name,delay,$transition)] } {
        foreach {group kind} [list $delay delay $slew slew] {
          lappend text "$indent  $group\(fhtx_load) {" \
            "$indent    [values $arc($name,$kind,$transition)]" "$indent  }"
        }
      }
    }
    lappend text "$indent}"
  }
  return $text
}

set input [open $skeleton]
set lines [split [read $input] "\n"]
close $input

set output [open $view w]
set template_written 0
set depth 0
set skip_depth 0
set pin ""
foreach line $lines {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if { $skip_depth > 0 } {
    set skip_depth [expr { $skip_depth + $opens - $closes }]
    continue
  }

  if { [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line] && !$template_written } {
    puts $output "  lu_table_template(fhtx_load) {"
    puts $output "    variable_1 : total_output_net_capacitance;"
    puts $output "    index_1(\"[join $loads {, }]\");"
    puts $output "  }"
    set template_written 1
  }
  if { [regexp {^\s*lu_table_template\s*\(} $line] } {
    set skip_depth [expr { $opens - $closes }]
    continue
  }
  if { [regexp {^(\s*)comment\s*:} $line -> indent] && $depth == 1 } {
    puts $output "${indent}comment : \"Cadair-FHTX block fhtx, mode func, $corner corner.\";"
    continue
  }
  if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)} $line -> indent voltage] } {
    puts $output $line
    puts $output "${indent}voltage_map(VDD, $voltage);"
    puts $output "${indent}voltage_map(VSS, 0.0);"
    continue
  }
  if { [regexp {^(\s*)cell\s*\(} $line -> indent] } {
    puts $output "$indent/*"
    puts $output "$indent * Mode func at the $corner corner, with the block's 5% OCV derates inside."
    puts $output "$indent * Every arc is related to clk_core and counts from a rising clk_core edge"
    puts $output "$indent * at the pin, with ideal edges on the pins. A port budgeted on clk_div2 or"
    puts $output "$indent * clk_div4 is timed against the clk_core edge on which that divided clock"
    puts $output "$indent * rises: the top gives it a multicycle of 2 or 4 clk_core periods for"
    puts $output "$indent * setup and keeps hold on that same edge."
    puts $output "$indent * Ports by budget clock: [join $count_text {, }]."
    puts $output "$indent * $spread_text"
    puts $output "$indent */"
    puts $output $line
    set depth [expr { $depth + $opens - $closes }]
    continue
  }
  if { [regexp {^(\s*)area\s*:} $line -> indent] } {
    puts $output "${indent}area : [format %.3f $area];"
    continue
  }
  if { [regexp {^(\s*)pin\("(VDD|VSS)"\)} $line -> indent supply] } {
    set type [expr { $supply == "VDD" ? "primary_power" : "primary_ground" }]
    puts $output "${indent}pg_pin(\"$supply\") {"
    puts $output "${indent}  voltage_name : $supply;"
    puts $output "${indent}  pg_type : $type;"
    puts $output "${indent}}"
    set skip_depth [expr { $opens - $closes }]
    continue
  }
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set pin_depth $depth
    set depth [expr { $depth + $opens - $closes }]
    puts $output $line
    continue
  }
  if { $pin != "" && $pin != "clk_core" && [regexp {^\s*timing\s*\(} $line] } {
    set skip_depth [expr { $opens - $closes }]
    continue
  }
  if { $pin != "" && [regexp {^(\s*)capacitance\s*:} $line -> indent] && [info exists is_output($pin)] } {
    puts $output "${indent}capacitance : 0.0000;"
    continue
  }

  set depth [expr { $depth + $opens - $closes }]
  if { $pin != "" && $depth == $pin_depth } {
    if { $pin != "clk_core" } {
      foreach text [arc_text $pin] {
        puts $output $text
      }
    }
    set pin ""
  }
  puts $output $line
}
close $output
file delete $skeleton

set arcs 0
foreach port [concat $signal_inputs [all_outputs]] {
  if { [llength [arc_text [get_full_name $port]]] > 0 } {
    incr arcs
  }
}
puts "Views: $view, [llength [concat $signal_inputs [all_outputs]]] signal ports, $arcs with arcs"
puts "Views: ports by budget clock: [join $count_text {, }]"
puts "Views: $spread_text"
