# Spare cells for metal-only fixes, in clusters on a regular grid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flops behind a test mux, followed through any buffers
proc domain_flops { mux } {
  set nets [list [[[ord::get_db_block] findITerm u_clocking/$mux/u_ao/Y] getNet]]
  set found {}
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "BUF*" $master] && [[$inst findITerm Y] getNet] != "NULL" } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(SDFH|DFFH)} $master] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# Largest-remainder share of a total in proportion to weights
proc apportion { total weights } {
  set sum [tcl::mathop::+ {*}$weights]
  set shares {}
  set remainders {}
  set given 0
  foreach weight $weights {
    set exact [expr { $sum > 0 ? double($total) * $weight / $sum : 0.0 }]
    lappend shares [expr { int($exact) }]
    lappend remainders [expr { $exact - int($exact) }]
    incr given [expr { int($exact) }]
  }
  foreach index [lsort -real -decreasing -indices $remainders] {
    if { $given >= $total } {
      break
    }
    lset shares $index [expr { [lindex $shares $index] + 1 }]
    incr given
  }
  return $shares
}

proc spare_cell { name master_name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Areas kept free of spares
# The keep-out and every macro get a margin, so that legalization cannot push
# a cluster into the keep-out or the macro halo. The channel mouths stay free
# for the read data, and the strip at the clock pin for the clock root cells.
set margin [expr { 2 * $dbu }]
set blocked [list [list [expr { [$die xMin] - $margin }] [expr { [$die yMin] - $margin }] \
  [expr { [$die xMin] + [$die dx] / 4 + $margin }] [expr { [$die yMin] + [$die dy] / 3 + $margin }]]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend blocked [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
lappend blocked [list [expr { $pin_x - 15 * $dbu }] [$core yMin] [expr { $pin_x + 15 * $dbu }] \
  [expr { [$core yMin] + 5 * $dbu }]]

# A cluster takes a box of 4 um by five rows around its centre
set row_height [expr { round(0.27 * $dbu) }]
set cluster_width [expr { 4 * $dbu }]
set cluster_height [expr { 5 * $row_height }]
proc cluster_free { x y } {
  upvar 1 blocked blocked core core cluster_width cluster_width cluster_height cluster_height
  set x0 [expr { $x - $cluster_width / 2 }]
  set y0 [expr { $y - $cluster_height / 2 }]
  set x1 [expr { $x0 + $cluster_width }]
  set y1 [expr { $y0 + $cluster_height }]
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}

# Cluster sites
# A grid point that falls on a blocked area moves to the nearest free place
# within half a pitch, which puts clusters into the channels and the west
# column. A point with no free place that near is dropped, and so is one that
# lands within half a pitch of a site already taken.
set pitch [expr { 24 * $dbu }]
set step $dbu
set reach [expr { $pitch / 2 / $step }]
set sites {}
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    set best {}
    set best_distance {}
    for { set dy -$reach } { $dy <= $reach } { incr dy } {
      for { set dx -$reach } { $dx <= $reach } { incr dx } {
        set distance [expr { abs($dx) + abs($dy) }]
        if { $best_distance != {} && $distance >= $best_distance } {
          continue
        }
        set cx [expr { $x + $dx * $step }]
        set cy [expr { $y + $dy * $step }]
        if { [cluster_free $cx $cy] } {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
    foreach site $sites {
      if { $best != {} && abs([lindex $site 0] - [lindex $best 0]) + abs([lindex $site 1] - [lindex $best 1]) < $pitch / 2 } {
        set best {}
      }
    }
    if { $best != {} } {
      lappend sites $best
    }
  }
}
if { [llength $sites] == 0 } {
  utl::error FLW 901 "Spare cells: no free place for a cluster"
}

# Spare flops by domain
# Each domain gets 1.5% of its own flops as spares, at least eight. They are
# shared out between the clusters in proportion to the domain's flops nearest
# each cluster, so they sit where that domain's logic is.
set spare_flops [dict create]
foreach {domain mux} {core u_core_mux div2 u_div2_mux div4 u_div4_mux} {
  set nearest_counts [lrepeat [llength $sites] 0]
  set members [domain_flops $mux]
  foreach inst $members {
    lassign [$inst getLocation] fx fy
    set nearest 0
    set nearest_distance {}
    set index 0
    foreach site $sites {
      set distance [expr { abs([lindex $site 0] - $fx) + abs([lindex $site 1] - $fy) }]
      if { $nearest_distance == {} || $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lset nearest_counts $nearest [expr { [lindex $nearest_counts $nearest] + 1 }]
  }
  if { [llength $members] == 0 } {
    utl::error FLW 902 "Spare cells: no flops behind u_clocking/$mux"
  }
  set total [expr { max(8, round(0.015 * [llength $members])) }]
  dict set spare_flops $domain [apportion $total $nearest_counts]
}

# Cluster contents
# AO22 with a spare inverter on the select stands in for a 2:1 multiplexer,
# which the library does not have.
set gate_kinds {
  inv INVx2 2 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 aoi21 AOI21x1 1 oai21 OAI21x1 1
  aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x1 1 ao22 AO22x1 1 tiehi TIEHIx1 1
}
set suffix _ASAP7_75t_L

# Clusters
# Every input is tied low, spread over the two TIELO cells of the cluster.
# The TIEHI has no load and stands ready for a fix that needs a constant 1.
set site_width [expr { round(0.054 * $dbu) }]
set held {}
set cell_count 0
set spare_area 0
set site_index 0
foreach site $sites {
  lassign $site cx cy
  set prefix [format "spare_%02d" $site_index]
  set x0 [expr { $cx - $cluster_width / 2 }]
  set x0 [expr { $x0 - ($x0 - [$core xMin]) % $site_width }]
  set y [expr { $cy - $cluster_height / 2 }]
  set y [expr { $y - ($y - [$core yMin]) % $row_height }]
  set x $x0

  set cluster {}
  foreach {kind cell count} $gate_kinds {
    for { set n 0 } { $n < $count } { incr n } {
      lappend cluster ${prefix}_${kind}_$n $cell$suffix {}
    }
  }
  foreach domain {core div2 div4} {
    for { set n 0 } { $n < [lindex [dict get $spare_flops $domain] $site_index] } { incr n } {
      lappend cluster ${prefix}_dff_${domain}_$n DFFHQNx1$suffix $domain
    }
  }

  set ties {}
  set tie_loads {}
  foreach n {0 1} {
    set tie [spare_cell ${prefix}_tielo_$n TIELOx1$suffix $x $y]
    incr x [expr { 2 * [[$tie getMaster] getWidth] }]
    set spare_area [expr { $spare_area + double([[$tie getMaster] getWidth]) * [[$tie getMaster] getHeight] }]
    set net [odb::dbNet_create $block ${prefix}_low_$n]
    [$tie findITerm L] connect $net
    lappend ties $tie $net
    lappend tie_loads 0
    incr cell_count
  }

  foreach {name cell domain} $cluster {
    set master [$db findMaster $cell]
    if { $x + [$master getWidth] > $x0 + $cluster_width } {
      set x $x0
      incr y $row_height
    }
    set inst [spare_cell $name $cell $x $y]
    incr x [expr { 2 * [$master getWidth] }]
    incr cell_count
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] }]

    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" } {
        set mux [dict get {core u_core_mux div2 u_div2_mux div4 u_div4_mux} $domain]
        $iterm connect [[$block findITerm u_clocking/$mux/u_ao/Y] getNet]
        continue
      }
      set lighter [expr { [lindex $tie_loads 0] <= [lindex $tie_loads 1] ? 0 : 1 }]
      $iterm connect [lindex $ties [expr { 2 * $lighter + 1 }]]
      lset tie_loads $lighter [expr { [lindex $tie_loads $lighter] + 1 }]
    }
    if { $domain == {} } {
      lappend held $inst
    }
  }
  foreach {tie net} $ties {
    lappend held $tie $net
  }
  incr site_index
}

# Supply pins, then dont_touch
# global_connect skips a dont_touch cell, so the supplies come first. The
# ties and their nets are held too, so that repair neither buffers nor splits
# them. The flops stay free until the tree is built (flow/cts_post.tcl).
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# Report
set logic 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && ![string match "spare_*" [$inst getName]] } {
    incr logic
  }
}
puts [format "Spare cells: %d clusters on a %.0f um grid, %d cells (%.2f%% of %d logic cells), %.1f um2" \
  [llength $sites] [expr { double($pitch) / $dbu }] $cell_count [expr { 100.0 * $cell_count / $logic }] \
  $logic [expr { $spare_area / ($dbu * $dbu) }]]
foreach domain {core div2 div4} {
  puts "Spare cells: [tcl::mathop::+ {*}[dict get $spare_flops $domain]] flops on $domain"
}
