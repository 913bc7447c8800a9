# Scan chains stitched by location after global placement
#
# Every scan flop joins one of the chains scan_in[i] to scan_out[i]. The die is
# cut into one vertical stripe a chain, with equal flop counts, so chain i
# takes the i-th stripe from the west and the port order along the south edge
# matches. Inside a stripe the chain runs up and down four columns, so that it
# starts and ends at the south edge near its ports.
#
# SDFH has only QN, so each flop inverts and a chain of odd length inverts
# its stream. In mode shift every scan flop runs on scan_clk through the test
# muxes, so a chain may pass between the three functional trees without a
# lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]

# Chains
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 501 "Scan stitch: no scan_in ports"
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 502 "Scan stitch: $flop_count scan flops for $chain_count chains"
}
regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $flops 0 0] getMaster] getName] -> cell_suffix
set buffer_master [$db findMaster BUFx2_$cell_suffix]

# Order by stripe and column
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set column_count 4
set chains {}
set first 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count) }]
  set stripe [lrange $flops $first [expr { $first + $length - 1 }]]
  incr first $length

  set order {}
  set column_first 0
  for { set column 0 } { $column < $column_count } { incr column } {
    set size [expr { $length / $column_count + ($column < $length % $column_count) }]
    set cells [lrange $stripe $column_first [expr { $column_first + $size - 1 }]]
    incr column_first $size
    if { $column % 2 == 0 } {
      lappend order {*}[lsort -integer -index 2 $cells]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $cells]
    }
  }

  # A chain must not end on the first stage of a crossing or of the reset and
  # stop control, because the scan_out port would then load a synchronizer
  # stage. The nearest earlier flop that is none of these ends the chain.
  for { set last [expr { $length - 1 }] } { $last > 0 } { incr last -1 } {
    set name [[lindex $order $last 0] getName]
    if { ![regexp {^u_(reset|clocking)/|(^|/)xi_} $name] } {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  lappend chains [lmap entry $order { lindex $entry 0 }]
}

# Scan input ties
# Each SI is released from its tie, and a tie whose net has no other load is
# removed with its net.
foreach entry $flops {
  set si [[lindex $entry 0] findITerm SI]
  set net [$si getNet]
  if { $net == "NULL" } {
    continue
  }
  $si disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [string match "TIE*" [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch
# The wire estimate adds the distances between the origins of consecutive
# cells and pins along each chain.
proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

proc port_place { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# chain position instance"
set wire 0
set chain 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  set here [port_place $port]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
    }
    set previous [$qn getNet]
    set wire [expr { $wire + [distance $here [$inst getLocation]] }]
    set here [$inst getLocation]
    puts $stream "$chain $position [$inst getName]"
    incr position
  }

  # The port gets a buffer beside the last flop, so that the long wire to the
  # south edge is not on a functional net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if { ![string match "TIE*" [[$tie getMaster] getName]] } {
      utl::error FLW 503 "Scan stitch: scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$here
  $buffer setPlacementStatus PLACED
  set wire [expr { $wire + [distance $here [port_place $port]] }]
  incr chain
}
close $stream

# Report
set lengths [lmap order $chains { llength $order }]
puts "Scan stitch: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], listed in $chain_file"
puts [format "Scan stitch: about %.0f um of chain wire" [expr { double($wire) / [$block getDbUnitsPerMicron] }]]
