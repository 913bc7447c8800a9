# Scan chains stitched by location after global placement
#
# Every scan flop joins one of the chains scan_in[i] to scan_out[i]. Each
# chain stays inside one clock domain, so that no shift path crosses from one
# tree to another and mode func sees no scan path between clocks. The chains
# are shared out between the domains by flop count. Inside a domain the die
# is cut into one vertical stripe a chain, with equal flop counts, and the
# chain runs up and down four columns of its stripe. Once the tree is built,
# flow/scan_order.tcl orders each chain along the tree's leaves.
#
# SDFH has only QN, so each flop inverts and a chain of odd length inverts
# its stream.

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] scan_chain.tcl]

# Chains
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 501 "Scan stitch: no scan_in ports"
}

# Scan flops by domain
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops([clock_domain $inst]) [list $inst \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    incr flop_count
  }
}
if { $flop_count < $chain_count } {
  utl::error FLW 502 "Scan stitch: $flop_count scan flops for $chain_count chains"
}
if { [info exists flops(ungated)] } {
  utl::error FLW 504 "Scan stitch: [llength $flops(ungated)] scan flops on the ungated clock"
}
regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $flops(core) 0 0] getMaster] getName] -> cell_suffix
set buffer_master [$db findMaster BUFx2_$cell_suffix]

# Chains for each domain, by flop count, at least one each
set domains [lsort [array names flops]]
set left $chain_count
foreach domain $domains {
  set share($domain) [expr { max(1, int(double($chain_count) * [llength $flops($domain)] / $flop_count)) }]
  incr left -$share($domain)
}
while { $left > 0 } {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if { [llength $flops($domain)] / $share($domain) > [llength $flops($longest)] / $share($longest) } {
      set longest $domain
    }
  }
  incr share($longest)
  incr left -1
}
# Order by stripe and column
# Domains take the chains from the west in the order core, div2, div4, each
# domain's stripes running west to east.
set column_count 4
set chains {}
set chain_domains {}
foreach domain {core div2 div4} {
  if { ![info exists flops($domain)] } {
    continue
  }
  set members [lsort -integer -index 1 [lsort -integer -index 2 $flops($domain)]]
  set count [llength $members]
  set first 0
  for { set chain 0 } { $chain < $share($domain) } { incr chain } {
    set length [expr { $count / $share($domain) + ($chain < $count % $share($domain)) }]
    set stripe [lrange $members $first [expr { $first + $length - 1 }]]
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
    lappend chains [chain_end_legal [lmap entry $order { lindex $entry 0 }]]
    lappend chain_domains $domain
  }
}

# Scan input ties
# Each SI is released from its tie, and a tie whose net has no other load is
# removed with its net.
foreach entry [concat {*}[lmap domain $domains { set flops($domain) }]] {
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
# Each port gets a buffer beside the last flop, so that the long wire to the
# south edge is not on a functional net.
set chain 0
foreach order $chains {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if { ![string match "TIE*" [[$tie getMaster] getName]] } {
      utl::error FLW 503 "Scan stitch: scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm Y] connect $port_net
  set last [[lindex $order end] getLocation]
  $buffer setLocation {*}$last
  $buffer setPlacementStatus PLACED
  incr chain
}
set wire [connect_chains $chains $chain_domains]

# Report
set lengths [lmap order $chains { llength $order }]
puts "Scan stitch: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
foreach domain $domains {
  puts "Scan stitch: domain $domain has [llength $flops($domain)] flops in $share($domain) chains"
}
puts [format "Scan stitch: about %.0f um of chain wire" $wire]
