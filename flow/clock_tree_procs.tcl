# Clock tree measurements at SS, read by the balance after the tree and by
# the clock trim
# Times are late rising arrivals in ps.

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
      utl::error FLW 841 "Clock tree: $name has no clock arrival"
    }
    set domain [net_clock_domain [[sta::sta_to_db_pin $pin] getNet] $name]
    lappend arrivals($domain) $time
  }
  set result {}
  foreach domain {core div2 div4 ungated} {
    if { ![info exists arrivals($domain)] } {
      utl::error FLW 842 "Clock tree: no sinks on the $domain tree"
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

# Takes one buffer out of a clock chain: its loads move to its input net.
# Returns that net, which has to be routed again.
proc remove_chain_buffer { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 844 "Clock tree: no buffer $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    utl::error FLW 845 "Clock tree: $name drives a port"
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
# inputs left out), each as launch pin, capture pin, launch tree and capture
# tree. The pairs do not change when clock buffers go in or out, so they are
# found once and their arrivals read again after each change.
proc crossing_register_pairs {} {
  set clocks {clk_core clk_div2 clk_div4}
  # Register clock pins with one clock, by name: clock and tree
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set here [get_property $pin clocks]
    if { [llength $here] != 1 || [string match "u_clocking/div?_q*" $name] } {
      continue
    }
    dict set sinks $name [list [get_name [lindex $here 0]] \
      [net_clock_domain [[sta::sta_to_db_pin $pin] getNet] $name]]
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
        utl::error FLW 849 "Clock tree: $launch to $capture reaches the cap of 100000 paths"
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
          utl::error FLW 851 "Clock tree: no clock arrival at $capture_name"
        }
        set capture_tree [lindex [dict get $sinks $capture_name] 1]
        foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
          set start_name [get_full_name $start]
          if { ![dict exists $sinks $start_name] } {
            continue
          }
          lassign [dict get $sinks $start_name] start_clock launch_tree
          if { $start_clock ne $launch } {
            continue
          }
          lappend pairs [list $start_name $capture_name $launch_tree $capture_tree]
        }
      }
    }
  }
  if { [llength $pairs] == 0 } {
    utl::error FLW 850 "Clock tree: no register pair across the functional clocks"
  }
  return $pairs
}

# Each register pair as launch tree, capture tree and the capture arrival
# less the launch arrival, in ps
proc crossing_pairs { {register_pairs {}} } {
  if { [llength $register_pairs] == 0 } {
    set register_pairs [crossing_register_pairs]
  }
  set pairs {}
  foreach pair $register_pairs {
    lassign $pair launch_pin capture_pin launch_tree capture_tree
    set launch_time [get_property [get_pins $launch_pin] arrival_max_rise]
    set capture_time [get_property [get_pins $capture_pin] arrival_max_rise]
    lappend pairs [list $launch_tree $capture_tree [expr { $capture_time - $launch_time }]]
  }
  return $pairs
}
