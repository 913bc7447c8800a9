# LEF abstract against the routed database, the floorplan's pin order and the
# abstract of release 1.2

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
# the reader passed over goes unchecked. Each file gets a library of its own,
# found as the one that the read adds.
proc read_abstract { lef } {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set text_pins [regexp -all -line {^\s*PIN\s} $text]
  set text_rects [regexp -all -line {^\s*RECT\s} $text]

  set db [ord::get_db]
  set libraries [$db getLibs]
  read_lef -library $lef
  set master NULL
  foreach library [$db getLibs] {
    if { $library ni $libraries } {
      set master [$library findMaster fhtx]
    }
  }
  if { $master == "NULL" } {
    puts "FAIL: $lef has no macro fhtx"
    puts "ABSTRACT FAIL"
    exit 1
  }

  set read_rects [llength [$master getObstructions]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      incr read_rects [llength [$mpin getGeometry]]
    }
  }
  if { $text_pins != [llength [$master getMTerms]] } {
    fail "$lef has $text_pins PIN statements, the reader found [llength [$master getMTerms]]"
  }
  if { $text_rects != $read_rects } {
    fail "$lef has $text_rects RECT statements, the reader found $read_rects"
  }
  return $master
}

# Shapes of one pin as {layer {x0 y0 x1 y1}}, sorted
proc pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] \
        [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
    }
  }
  return [lsort $shapes]
}

# Obstruction boxes by layer
proc obstruction_boxes { master } {
  set boxes [dict create]
  foreach obstruction [$master getObstructions] {
    dict lappend boxes [[$obstruction getTechLayer] getName] \
      [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  return $boxes
}

set lef $::env(CHECK_LEF)
set master [read_abstract $lef]
set pin_boxes [dict create]
set read_rects [llength [$master getObstructions]]
foreach mterm [$master getMTerms] {
  dict set pin_boxes [$mterm getName] [pin_shapes $mterm]
  incr read_rects [llength [dict get $pin_boxes [$mterm getName]]]
}
set obstruction_boxes [obstruction_boxes $master]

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

# Release 1.2 abstract
# The chip's floorplan and top-level routing were drawn around release 1.2,
# so every pin, the outline and the obstructions that leave the keep-out free
# must be exactly as in that abstract.
set release_lef $::env(CHECK_RELEASE_LEF)
set release [read_abstract $release_lef]

if { [$master getWidth] != [$release getWidth] || [$master getHeight] != [$release getHeight] } {
  fail "size [um [$master getWidth]] by [um [$master getHeight]],\
    release 1.2 [um [$release getWidth]] by [um [$release getHeight]]"
}
if { [$master getOrigin] != [$release getOrigin] } {
  fail "origin [lmap value [$master getOrigin] { um $value }],\
    release 1.2 [lmap value [$release getOrigin] { um $value }]"
}

foreach release_term [$release getMTerms] {
  set name [$release_term getName]
  set mterm [$master findMTerm $name]
  if { $mterm == "NULL" } {
    fail "pin $name of release 1.2 is not in the abstract"
    continue
  }
  if { [$mterm getIoType] != [$release_term getIoType] } {
    fail "pin $name is [$mterm getIoType], release 1.2 has [$release_term getIoType]"
  }
  if { [$mterm getSigType] != [$release_term getSigType] } {
    fail "pin $name has use [$mterm getSigType], release 1.2 has [$release_term getSigType]"
  }

  set shapes [pin_shapes $mterm]
  set release_shapes [pin_shapes $release_term]
  if { $shapes == $release_shapes } {
    continue
  }
  set added [lmap shape $shapes { if { $shape in $release_shapes } continue; box_text {*}$shape }]
  set missing [lmap shape $release_shapes { if { $shape in $shapes } continue; box_text {*}$shape }]
  set differences {}
  foreach {label boxes} [list new $added gone $missing] {
    if { $boxes == {} } {
      continue
    }
    set difference "$label [lindex $boxes 0]"
    if { [llength $boxes] > 1 } {
      append difference " and [expr { [llength $boxes] - 1 }] more"
    }
    lappend differences $difference
  }
  if { $differences == {} } {
    lappend differences "the same shapes repeated another number of times"
  }
  fail "pin $name differs from release 1.2: [join $differences {, }]"
}
foreach mterm [$master getMTerms] {
  if { [$release findMTerm [$mterm getName]] == "NULL" } {
    fail "pin [$mterm getName] is not in release 1.2"
  }
}

# Each layer's obstruction must cover the same area, and all of it in common
set release_obstructions [obstruction_boxes $release]
set layers [lsort -unique [concat [dict keys $obstruction_boxes] [dict keys $release_obstructions]]]
foreach layer $layers {
  set boxes [expr { [dict exists $obstruction_boxes $layer] ? [dict get $obstruction_boxes $layer] : {} }]
  set release_boxes [expr { [dict exists $release_obstructions $layer] ? [dict get $release_obstructions $layer] : {} }]
  set area [union_area $boxes]
  set release_area [union_area $release_boxes]
  set common [expr { $area + $release_area - [union_area [concat $boxes $release_boxes]] }]
  if { $area != $common || $release_area != $common } {
    fail [format "obstruction on %s covers %.1f um2, release 1.2 %.1f um2, %.1f um2 of it in common" $layer \
      [expr { double($area) / $dbu / $dbu }] [expr { double($release_area) / $dbu / $dbu }] \
      [expr { double($common) / $dbu / $dbu }]]
  }
}

puts [format "Abstract %s: %d pins, %d shapes, obstructions on %s, keep-out %s by %s um" \
  $lef [llength [$master getMTerms]] $read_rects [join [lsort [dict keys $obstruction_boxes]] " "] \
  [um [expr { $keep_x - [$die xMin] }]] [um [expr { $keep_y - [$die yMin] }]]]
puts [format "Abstract against release 1.2 %s: %d pins, obstructions on %d layers" \
  $release_lef [llength [$release getMTerms]] [llength $layers]]
if { $failures > 0 } {
  puts "ABSTRACT FAIL ($failures)"
  exit 1
}
puts "ABSTRACT PASS"
