# LEF abstract against the routed database and the floorplan's pin order

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc box_text { layer box } {
  return "$layer [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]"
}

# Area covered by a list of boxes, overlaps counted once
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set x [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2.0 }]
      set y [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2.0 }]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set area [expr { $area + wide([lindex $xs [expr { $i + 1 }]] - [lindex $xs $i])
            * ([lindex $ys [expr { $j + 1 }]] - [lindex $ys $j]) }]
          break
        }
      }
    }
  }
  return $area
}

proc overlaps { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 }]
}

# Abstract, read by OpenROAD and counted in its text
# Every PIN and RECT of the file must arrive in the library, so that nothing
# the reader passed over goes unchecked.
set lef $::env(CHECK_LEF)
set handle [open $lef]
set text [read $handle]
close $handle
set text_pins [regexp -all -line {^\s*PIN\s} $text]
set text_rects [regexp -all -line {^\s*RECT\s} $text]

read_lef -library $lef
set master [[ord::get_db] findMaster fhtx]
if { $master == "NULL" } {
  puts "FAIL: $lef has no macro fhtx"
  puts "ABSTRACT FAIL"
  exit 1
}

set pin_boxes [dict create]
set read_rects 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict lappend pin_boxes [$mterm getName] [list [[$geometry getTechLayer] getName] \
        [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
      incr read_rects
    }
  }
}
set obstruction_boxes [dict create]
foreach obstruction [$master getObstructions] {
  dict lappend obstruction_boxes [[$obstruction getTechLayer] getName] \
    [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  incr read_rects
}
if { $text_pins != [llength [$master getMTerms]] } {
  fail "$lef has $text_pins PIN statements, the reader found [llength [$master getMTerms]]"
}
if { $text_rects != $read_rects } {
  fail "$lef has $text_rects RECT statements, the reader found $read_rects"
}

# Outline and class
if { [$master getType] != "BLOCK" } {
  fail "class is [$master getType], not BLOCK"
}
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  fail "size [um [$master getWidth]] by [um [$master getHeight]], die [um $width] by [um $height]"
}

# Keep-out: a quarter of the south edge by a third of the west edge
set keep_x [expr { [$die xMin] + $width / 4 }]
set keep_y [expr { [$die yMin] + $height / 3 }]
set keepout [list [$die xMin] [$die yMin] $keep_x $keep_y]

# Pins: the database's terminals, each on its edge, layer and stretch
proc pin_rule { name } {
  switch -glob $name {
    s_grid_* { return {west M4 above_keepout} }
    m_egress_* { return {east M4 anywhere} }
    s_wt_* { return {north M5 west_half} }
    s_axil_* { return {north M5 east_half} }
    clk_core - rst_n - clk_stop_req - clk_stop_ack - symbol_strobe { return {south M5 middle} }
    scan_clk - test_mode - scan_en - scan_in* - scan_out* { return {south M5 east_of_clock} }
  }
  return {}
}

set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if { $mterm == "NULL" } {
    fail "pin $name of the database is not in the abstract"
    continue
  }
  if { [$mterm getSigType] != [$bterm getSigType] || [$mterm getIoType] != [$bterm getIoType] } {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType], the database has [$bterm getSigType] [$bterm getIoType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set found [expr { [dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {} }]
  if { [lsort $expected] != [lsort $found] } {
    fail "pin $name has [llength $found] shapes in the abstract, the database [llength $expected] at other places"
  }

  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach shape $found {
      if { [lindex $shape 0] != "M7" } {
        fail "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
    set net [$block findNet $name]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] != "M7" } {
          continue
        }
        incr straps
        set strap [list M7 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        if { $strap ni $found } {
          fail "M7 strap of $name at [box_text {*}$strap] is not a pin shape"
        }
      }
    }
    if { $straps == 0 } {
      fail "$name has no M7 strap"
    }
    continue
  }

  lassign [pin_rule $name] edge layer stretch
  if { $edge == "" } {
    fail "pin $name has no edge in the pin order"
    continue
  }
  foreach shape $found {
    lassign $shape shape_layer box
    lassign $box x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    switch $edge {
      west { set ok [expr { $x0 == [$die xMin] }] }
      east { set ok [expr { $x1 == [$die xMax] }] }
      north { set ok [expr { $y1 == [$die yMax] }] }
      south { set ok [expr { $y0 == [$die yMin] }] }
    }
    switch $stretch {
      above_keepout { set ok [expr { $ok && $y0 >= $keep_y }] }
      west_half { set ok [expr { $ok && $x < $width / 2 }] }
      east_half { set ok [expr { $ok && $x > $width / 2 }] }
      middle { set ok [expr { $ok && abs($x - $width / 2) < 0.05 * $width }] }
      east_of_clock { set ok [expr { $ok && $x > $clock_x }] }
    }
    if { !$ok || $shape_layer != $layer } {
      fail "pin $name at [box_text $shape_layer $box], expected on $layer at the $edge edge, $stretch"
    }
    if { [overlaps $box {*}$keepout] } {
      fail "pin $name lies in the keep-out"
    }
  }
}
foreach mterm [$master getMTerms] {
  if { [$block findBTerm [$mterm getName]] == "NULL" } {
    fail "pin [$mterm getName] of the abstract is not in the database"
  }
}

# Obstructions
# Each metal up to M7 is obstructed over the outline, M1 to M6 less the
# keep-out, and nothing but M7 reaches into the keep-out.
set outline_area [expr { wide($width) * $height }]
set keepout_area [expr { wide($keep_x - [$die xMin]) * ($keep_y - [$die yMin]) }]
for { set level 1 } { $level <= 7 } { incr level } {
  set layer M$level
  if { ![dict exists $obstruction_boxes $layer] } {
    fail "no obstruction on $layer"
    continue
  }
  set area [union_area [dict get $obstruction_boxes $layer]]
  set expected [expr { $layer == "M7" ? $outline_area : $outline_area - $keepout_area }]
  if { $area != $expected } {
    fail [format "obstruction on %s covers %.1f um2, expected %.1f um2" $layer \
      [expr { double($area) / $dbu / $dbu }] [expr { double($expected) / $dbu / $dbu }]]
  }
}
dict for {layer boxes} $obstruction_boxes {
  foreach box $boxes {
    if { $layer != "M7" && [overlaps $box {*}$keepout] } {
      fail "obstruction on $layer at [box_text $layer $box] reaches into the keep-out"
    }
    lassign $box x0 y0 x1 y1
    if { $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] } {
      fail "obstruction on $layer at [box_text $layer $box] leaves the outline"
    }
  }
}

puts [format "Abstract %s: %d pins, %d shapes, obstructions on %s, keep-out %s by %s um" \
  $lef [llength [$master getMTerms]] $read_rects [join [lsort [dict keys $obstruction_boxes]] " "] \
  [um [expr { $keep_x - [$die xMin] }]] [um [expr { $keep_y - [$die yMin] }]]]
if { $failures > 0 } {
  puts "ABSTRACT FAIL ($failures)"
  exit 1
}
puts "ABSTRACT PASS"
