# Scan chain procedures shared by the stitch after placement and the order
# after the clock tree

# Clock domain of a flop, from its clock pin back to a tree root
proc clock_domain { inst } {
  net_clock_domain [[$inst findITerm CLK] getNet] [$inst getName]
}

proc net_clock_domain { net name } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      break
    }
    if { [llength [$net getBTerms]] > 0 } {
      return ungated
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      break
    }
    if { [$driver getName] == "u_clocking/u_root_gate/u_icg" } {
      return root_gate
    }
    foreach {domain mux} {core u_core_mux div2 u_div2_mux div4 u_div4_mux} {
      if { [$driver getName] == "u_clocking/$mux/u_ao" } {
        return $domain
      }
    }
    set input [expr { [string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  utl::error FLW 505 "Scan chain: no clock root found for $name"
}

# A chain must not end on the first stage of a crossing or of the reset and
# stop control, because the scan_out port would then load a synchronizer
# stage. The nearest earlier flop that is none of these ends the chain.
proc chain_end_legal { order } {
  for { set last [expr { [llength $order] - 1 }] } { $last > 0 } { incr last -1 } {
    if { ![regexp {^u_(reset|clocking)/|(^|/)xi_} [[lindex $order $last] getName]] } {
      break
    }
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

proc place_distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

proc port_place { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# Connect the chains and list them
# Each chain runs from scan_in[i] through its flops, SI to QN, to the buffer
# of scan_out[i]. Returns the wire between consecutive cell origins in um.
proc connect_chains { chains domains } {
  set block [ord::get_db_block]
  set stream [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
  puts $stream "# chain position instance"
  set wire 0
  set chain 0
  foreach order $chains {
    puts $stream "# chain $chain domain [lindex $domains $chain]"
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    set loads [$previous getITerms]
    if { [llength $loads] == 1 && [string match "scan_in_input*" [[[lindex $loads 0] getInst] getName]] } {
      set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set here [port_place $port]
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if { [$qn getNet] == "NULL" } {
        $qn connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      }
      set previous [$qn getNet]
      set wire [expr { $wire + [place_distance $here [$inst getLocation]] }]
      set here [$inst getLocation]
      puts $stream "$chain $position [$inst getName]"
      incr position
    }
    set input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $previous
    set wire [expr { $wire + [place_distance $here [port_place [$block findBTerm "scan_out\[$chain\]"]]] }]
    incr chain
  }
  close $stream
  return [expr { double($wire) / [$block getDbUnitsPerMicron] }]
}

# Flops of a chain, traced from its scan_in port along SI and QN
# Repair may have put buffers on a QN net, so the trace follows buffers to
# the next SI. Those buffers are collected in ::chain_buffers.
proc traced_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while { 1 } {
    set next {}
    set nets [list $net]
    while { [llength $nets] > 0 && $next == {} } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } {
          set next $inst
        } elseif { [$inst getName] == "scan_out_buffer_$chain" } {
          return $order
        } elseif { [[$iterm getMTerm] getIoType] == "INPUT" \
            && [string match "BUF*" [[$inst getMaster] getName]] } {
          lappend ::chain_buffers [$inst getName]
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $next == {} || [llength $order] > 100000 } {
      utl::error FLW 506 "Scan chain: chain $chain breaks after [llength $order] flops"
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
}

# Buffers left without a load once the chains are connected again
proc remove_unloaded_buffers { names } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}
