# Procedures of the clock trim (flow/eco_clock.tcl, eco_clock_measure.tcl)
# Times are late rising arrivals in ps, read with the derates unset.

# Count, earliest, mean and latest arrival of the clock pins of each tree
# (core, div2, div4, ungated), as a list of domain and figures
proc tree_arrivals {} {
  array set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [string match "u_clocking/div?_q*" $name] } {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if { ![string is double -strict $time] || abs($time) > 1e9 } {
      utl::error FLW 841 "Clock trim: $name has no clock arrival"
    }
    set domain [net_clock_domain [[sta::sta_to_db_pin $pin] getNet] $name]
    lappend arrivals($domain) $time
  }
  set result {}
  foreach domain {core div2 div4 ungated} {
    if { ![info exists arrivals($domain)] } {
      utl::error FLW 842 "Clock trim: no sinks on the $domain tree"
    }
    set times [lsort -real $arrivals($domain)]
    set sum 0.0
    foreach time $times {
      set sum [expr { $sum + $time }]
    }
    lappend result $domain [list [llength $times] [lindex $times 0] \
      [expr { $sum / [llength $times] }] [lindex $times end]]
  }
  return $result
}

# The delay buffers whose names match a pattern, in the order of their input
# arrival, each as name, delay (input to output) and input arrival
proc delay_chain { pattern } {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match $pattern $name] } {
      continue
    }
    set in [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/Y] arrival_max_rise]
    if { ![string is double -strict $in] || ![string is double -strict $out] || abs($in) > 1e9 } {
      utl::error FLW 843 "Clock trim: $name has no clock arrival in this mode"
    }
    lappend stages [list $name [expr { $out - $in }] $in]
  }
  return [lsort -real -index 2 $stages]
}

# Takes one buffer out of a clock chain: its loads move to its input net.
# Returns that net, which has to be routed again.
proc remove_chain_buffer { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 844 "Clock trim: no buffer $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    utl::error FLW 845 "Clock trim: $name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $input
}

# Launch and capture clock pins of every register pair across two of the
# functional clocks, as the clock tree check pairs them (ports and scan
# inputs left out), each as launch tree, capture tree and the capture
# arrival less the launch arrival
proc crossing_pairs {} {
  set clocks {clk_core clk_div2 clk_div4}
  # Register clock pins with one clock, by name: clock, tree and arrival
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set here [get_property $pin clocks]
    if { [llength $here] != 1 || [string match "u_clocking/div?_q*" $name] } {
      continue
    }
    dict set sinks $name [list [get_name [lindex $here 0]] \
      [net_clock_domain [[sta::sta_to_db_pin $pin] getNet] $name] [get_property $pin arrival_max_rise]]
  }
  set pairs {}
  foreach launch $clocks {
    foreach capture $clocks {
      if { $launch eq $capture } {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
      if { [llength $ends] >= 100000 } {
        utl::error FLW 849 "Clock trim: $launch to $capture reaches the cap of 100000 paths"
      }
      set seen [dict create]
      foreach end $ends {
        set end_pin [$end pin]
        set end_name [get_full_name $end_pin]
        if { [dict exists $seen $end_name] } {
          continue
        }
        dict set seen $end_name 1
        if { [$end is_output_delay] || [string match */SI $end_name] } {
          continue
        }
        set capture_name [get_full_name [[$end target_clk_path] pin]]
        if { ![dict exists $sinks $capture_name] } {
          utl::error FLW 851 "Clock trim: no clock arrival at $capture_name"
        }
        lassign [dict get $sinks $capture_name] - capture_tree capture_time
        foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
          set start_name [get_full_name $start]
          if { ![dict exists $sinks $start_name] } {
            continue
          }
          lassign [dict get $sinks $start_name] start_clock launch_tree launch_time
          if { $start_clock ne $launch } {
            continue
          }
          lappend pairs [list $launch_tree $capture_tree [expr { $capture_time - $launch_time }]]
        }
      }
    }
  }
  if { [llength $pairs] == 0 } {
    utl::error FLW 850 "Clock trim: no register pair across the functional clocks"
  }
  return $pairs
}
