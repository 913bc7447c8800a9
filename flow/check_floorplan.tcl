# Floorplan and scan targets, held against a placed or a routed database

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set ::failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc overlap { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

# Outline
set aspect [expr { $width / $height }]
if { abs($aspect - 1.5) > 0.01 } {
  fail "outline is [format %.3f $aspect]:1, not 3:2"
}

# Keep-out
set keep_x [expr { [$die xMin] + [$die dx] / 4 }]
set keep_y [expr { [$die yMin] + [$die dy] / 3 }]
set keep [list [$die xMin] [$die yMin] $keep_x $keep_y]

foreach row [$block getRows] {
  if { [overlap [$row getBBox] {*}$keep] } {
    fail "row [$row getName] reaches into the keep-out"
  }
}
foreach inst [$block getInsts] {
  if { [overlap [$inst getBBox] {*}$keep] } {
    fail "instance [$inst getName] lies in the keep-out"
  }
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1]
       && [$box xMax] >= $keep_x && [$box yMax] >= $keep_y } {
    set hard_blockage 1
  }
}
if { !$hard_blockage } {
  fail "no placement blockage covers the keep-out"
}

set top_level [[$tech findLayer M7] getRoutingLevel]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1]
       && [$box xMax] >= $keep_x && [$box yMax] >= $keep_y } {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  if { [lsearch -exact $obstructed $layer_name] < 0 } {
    fail "no routing obstruction on $layer_name over the keep-out"
  }
}

# Supply wiring: nothing below M7 over the keep-out, nothing above M7 anywhere
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set level [$layer getRoutingLevel]
      if { $level > $top_level } {
        fail "[$net getName] has wiring on [$layer getName], above M7"
      } elseif { $level < $top_level && [overlap $box {*}$keep] } {
        fail "[$net getName] has wiring on [$layer getName] over the keep-out"
        break
      }
    }
  }
}

# Utilization as the plan counts it: cells, taps and macros over the core
# less the keep-out, before timing repair. That is read from the database of
# global placement, when one is given.
set counted $block
if { [info exists ::env(UTIL_ODB)] } {
  set util_db [odb::dbDatabase_create]
  odb::read_db $util_db $::env(UTIL_ODB)
  set counted [[$util_db getChip] getBlock]
}
set cell_area 0.0
foreach inst [$counted getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set keep_core [expr { [um [expr { $keep_x - [$core xMin] }]] * [um [expr { $keep_y - [$core yMin] }]] }]
set usable [expr { [um [$core dx]] * [um [$core dy]] - $keep_core }]
set utilization [expr { 100.0 * $cell_area / $usable }]
puts [format "Utilization: %.1f%% (%.0f um2 over %.0f um2)" $utilization $cell_area $usable]
if { abs($utilization - $::env(TARGET_UTILIZATION)) > 1.0 } {
  fail [format "utilization %.1f%% is not within 1 point of %s%%" $utilization $::env(TARGET_UTILIZATION)]
}

# Pins: edge and span by interface
proc pin_place { bterm } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list [expr { $x - [$die xMin] }] west [expr { [$die xMax] - $x }] east \
    [expr { $y - [$die yMin] }] south [expr { [$die yMax] - $y }] north]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $edge [um $x] [um $y]]
}

set clock_x [lindex [pin_place [$block findBTerm clk_core]] 1]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [llength [$bterm getBPins]] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_place $bterm] edge x y
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "M7" } {
          fail "supply pin $name is on [[$box getTechLayer] getName], not M7"
        }
      }
    }
    continue
  }
  switch -glob $name {
    s_grid_* { set ok [expr { $edge == "west" && $y > $height / 3 }] ; set rule "west above the keep-out" }
    m_egress_* { set ok [expr { $edge == "east" }] ; set rule "east" }
    s_wt_* { set ok [expr { $edge == "north" && $x < $width / 2 }] ; set rule "north, west half" }
    s_axil_* { set ok [expr { $edge == "north" && $x > $width / 2 }] ; set rule "north, east half" }
    clk_core - rst_n - clk_stop_req - clk_stop_ack - symbol_strobe {
      set ok [expr { $edge == "south" && abs($x - $width / 2) < 0.05 * $width }]
      set rule "mid-south"
    }
    scan_clk - test_mode - scan_en - scan_in* - scan_out* {
      set ok [expr { $edge == "south" && $x > $clock_x }]
      set rule "south, east of the clock"
    }
    default { set ok 0 ; set rule "no side in the pin order" }
  }
  if { !$ok } {
    fail "pin $name at ([format %.2f $x], [format %.2f $y]) on the $edge edge, expected $rule"
  }
}

# Macros
proc macro_box { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "*${name}*" [$inst getName]] } {
      set box [$inst getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  fail "macro $name not found"
  return {0 0 0 0 NONE NONE}
}

set core_top [um [$core yMax]]
set previous_end {}
foreach {name orient} {
  u_beam_bank R0 u_wbank_a_even MY u_wbank_a_odd R0 u_wbank_b_even MY
  u_wbank_b_odd R0 u_egress_bank0 MY u_egress_bank1 R0
} {
  lassign [macro_box $name] x0 y0 x1 y1 placed_orient status
  if { $placed_orient != $orient } {
    fail "$name stands $placed_orient, expected $orient"
  }
  if { $status ni {FIRM LOCKED COVER} } {
    fail "$name is $status, not fixed"
  }
  if { $core_top - $y1 > 0.1 || $y1 > $core_top } {
    fail "$name top at [format %.3f $y1] um, not flush with the core top at [format %.3f $core_top] um"
  }
  # The row starts at 0.2 W. A mirrored macro abuts the back of the one
  # before it, and an R0 macro faces it across a channel.
  if { $previous_end == "" } {
    if { abs($x0 - 0.2 * $width) > 0.01 } {
      fail "$name at x = [format %.3f $x0] um, expected 0.2 W = [format %.3f [expr { 0.2 * $width }]] um"
    }
  } elseif { $orient == "MY" } {
    if { abs($x0 - $previous_end) > 0.005 } {
      fail "$name does not abut the macro west of it ([format %.3f [expr { $x0 - $previous_end }]] um)"
    }
  } elseif { $x0 - $previous_end < 14.0 } {
    fail "channel west of $name is [format %.2f [expr { $x0 - $previous_end }]] um, less than 14 um"
  }
  set previous_end $x1
}
set row_end $previous_end
set east_strip [expr { [um [$core xMax]] - $row_end }]
if { $east_strip < 15.0 } {
  fail "east strip [format %.2f $east_strip] um, less than 15 um"
}

foreach name {u_ingress_rf0 u_ingress_rf1} {
  lassign [macro_box $name] x0 y0 x1 y1 placed_orient status
  if { $x1 > 0.2 * $width || $y0 < $height / 3 } {
    fail "$name at ([format %.2f $x0], [format %.2f $y0]) is not in the west column above the keep-out"
  }
  if { $placed_orient ni {R0 MY} } {
    fail "$name stands $placed_orient"
  }
}

# Every macro lies inside the core and overlaps no other macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] reaches outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [overlap $box $x0 $y0 $x1 $y1] } {
      fail "macro [$inst getName] overlaps $other_name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set soft_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft_blockages
  }
}
if { $soft_blockages < 3 } {
  fail "$soft_blockages soft blockages, expected one at each of the three channel mouths"
}

# Supplies: every supply pin of every instance is on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "$unconnected supply pins in all are not connected"
}

# Routing layers
if { $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "signal routing ends on $::env(MAX_ROUTING_LAYER), not M7"
}

# Scan flops
# Plain flops may remain only on the ungated clock and the root gate output,
# apart from the spare flops, which the spare check below takes. On a
# database with its clock tree built, both reach their flops through the
# tree's buffers, so each is followed through buffers to its leaf nets.
proc buffered_nets { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" && [lsearch -exact $nets $output] < 0 } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set root_nets [buffered_nets [[$block findBTerm clk_core] getNet]]
set gate_nets {}
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if { [string match "ICG*" [[[$iterm getInst] getMaster] getName]] } {
      lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
foreach net $gate_nets {
  lappend root_nets {*}[buffered_nets $net]
}

proc driven_from_port { net port } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
set plain_flops 0
set scan_en_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "SDFH*" $master] } {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if { $net == "NULL" } {
      fail "[$inst getName] has no scan enable"
    } elseif { [lsearch -exact $scan_en_nets $net] < 0 } {
      if { [driven_from_port $net scan_en] } {
        lappend scan_en_nets $net
      } else {
        fail "[$inst getName] has its scan enable on [$net getName], not on scan_en"
      }
    }
  } elseif { [string match "DFF*" $master] && ![string match "spare_*" [$inst getName]] } {
    if { [lsearch -exact $root_nets [[$inst findITerm CLK] getNet]] < 0 } {
      fail "[$inst getName] is a plain flop ($master) off the root clock"
    }
    incr plain_flops
  }
}
puts "Scan: $scan_flops scan flops, $plain_flops plain flops on the root clock"
if { $scan_flops == 0 } {
  fail "no scan flops"
}

# Spare cells
# Regions are the die's columns of W/4, numbered 1 to 4 from the west, and
# rows of H/3 (south, middle, north). South 1 is the keep-out. A spare counts
# as free while every input is on a tie of its own cluster.
set domain_nets [dict create]
foreach {domain mux} {core u_core_mux div2 u_div2_mux div4 u_div4_mux} {
  foreach net [buffered_nets [[$block findITerm u_clocking/$mux/u_ao/Y] getNet]] {
    dict set domain_nets [$net getName] $domain
  }
}
# The divided root drivers come with the clock tree
set tree_built [expr { [$block findInst u_clocking/u_div2_mux_driver] != "NULL" }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [expr { [$box xMin] - round($halo_x * $dbu) }] \
      [expr { [$box yMin] - round($halo_y * $dbu) }] [expr { [$box xMax] + round($halo_x * $dbu) }] \
      [expr { [$box yMax] + round($halo_y * $dbu) }]]
  }
}

set kinds {inverter buffer nand2 nor2 aoi oai xor2 ao22 tielo tiehi}
set domains {core div2 div4}
set regions {}
foreach row {south middle north} {
  foreach column {1 2 3 4} {
    if { "$row $column" != "south 1" } {
      lappend regions "$row $column"
    }
  }
}
set spare_counts [dict create]
set spare_total 0
set spare_used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match "spare_*" $name] } {
    continue
  }
  incr spare_total
  set master [[$inst getMaster] getName]
  switch -glob $master {
    INV* { set kind inverter }
    BUF* { set kind buffer }
    NAND2* { set kind nand2 }
    NOR2* { set kind nor2 }
    AOI* { set kind aoi }
    OAI* { set kind oai }
    XOR2* { set kind xor2 }
    AO22* { set kind ao22 }
    TIELO* { set kind tielo }
    TIEHI* { set kind tiehi }
    DFF* { set kind flop }
    default {
      fail "spare $name is a $master, which is no spare kind"
      continue
    }
  }

  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yMin] }]
  set column [expr { min(3, 4 * $x / [$die dx]) + 1 }]
  set row [lindex {south middle north} [expr { min(2, 3 * $y / [$die dy]) }]]
  set region "$row $column"
  foreach halo $halos {
    if { [overlap $box {*}[lrange $halo 1 4]] } {
      fail "spare $name lies in the halo of [lindex $halo 0]"
    }
  }

  if { $kind == "flop" } {
    set clock [[$inst findITerm CLK] getNet]
    if { $clock == "NULL" || ![dict exists $domain_nets [$clock getName]] } {
      fail "spare flop $name is on no functional clock"
      continue
    }
    set kind [dict get $domain_nets [$clock getName]]
    if { $tree_built && ![$inst isDoNotTouch] } {
      fail "spare flop $name is not dont_touch after the clock tree"
    }

    # A flop left on a root or trunk net is clocked ahead of its tree. The
    # tree builder hangs dummy loads (clkload*) on leaf nets for balance, so
    # only a buffer that drives a net makes a trunk.
    if { $tree_built } {
      set leaf 1
      foreach pin [$clock getITerms] {
        set cell [$pin getInst]
        set cell_master [[$cell getMaster] getName]
        if { [$pin isOutputSignal] && ![string match "BUF*" $cell_master] } {
          set leaf 0
        }
        if { [$pin isInputSignal] && [string match "BUF*" $cell_master] } {
          set output [[$cell findITerm Y] getNet]
          if { $output != "NULL" && [llength [$output getITerms]] > 1 } {
            set leaf 0
          }
        }
      }
      if { !$leaf } {
        fail "spare flop $name is on [$clock getName], which is no leaf net of its tree"
      }
    }
  } elseif { ![$inst isDoNotTouch] } {
    fail "spare $name is not dont_touch"
  }

  regexp {^spare_[0-9]+} $name cluster
  set free 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "CLK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match "${cluster}_low_*" [$net getName]] } {
      set free 0
    }
  }
  if { $free } {
    dict incr spare_counts "$region $kind"
  } else {
    incr spare_used
  }
}

puts [format "Spares: %-9s %s" region [join [concat $kinds $domains] " "]]
set totals [dict create]
foreach region $regions {
  set line [format "Spares: %-9s" $region]
  foreach kind [concat $kinds $domains] {
    set count [expr { [dict exists $spare_counts "$region $kind"] ? [dict get $spare_counts "$region $kind"] : 0 }]
    append line [format " %*d" [string length $kind] $count]
    dict incr totals $kind $count
    if { $count == 0 && $kind in $kinds } {
      fail "region $region has no free spare of kind $kind"
    }
  }
  puts $line
}
set line [format "Spares: %-9s" total]
foreach kind [concat $kinds $domains] {
  append line [format " %*d" [string length $kind] [dict get $totals $kind]]
}
puts $line
puts "Spares: $spare_total spare cells, $spare_used in use"
if { $spare_total == 0 } {
  fail "no spare cells"
}
foreach domain $domains {
  if { [dict get $totals $domain] == 0 } {
    fail "no free spare flop on $domain"
  }
}

if { $::failures > 0 } {
  puts "Floorplan check: $::failures failures"
  exit 1
}
puts "Floorplan check passed"
