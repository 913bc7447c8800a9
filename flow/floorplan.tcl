# Die and core from the target utilization, before the floorplan is initialized

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area_um2 $master] }]
  } else {
    set cell_area [expr { $cell_area + [master_area_um2 $master] }]
  }
  if { [string match "SDFH*" [$master getName]] } {
    incr scan_flops
  }
}

# The SI pins share one tie cell, which the tie repair copies for each. The
# scan stitch after global placement frees every SI and removes the copies,
# so they take no area in the placed netlist.

# Taps stand about every 25 um along each row, with an endcap at both ends of
# each row piece. The estimate takes one row piece per 40 um of row.
set tap_area_um2 [master_area_um2 [$db findMaster $::env(TAP_CELL_NAME)]]
set row_height 0.27
set site_width 0.054
set margin [expr { 4 * $row_height }]
set aspect $::env(DIE_ASPECT_RATIO)
set target [expr { $::env(TARGET_UTILIZATION) / 100.0 }]

# The keep-out is a quarter of the width by a third of the height, so the
# usable core is the core less that corner. Taps depend on the row length,
# so the size is found by a few fixed-point steps.
set tap_area 0.0
for { set step 0 } { $step < 6 } { incr step } {
  set needed [expr { ($cell_area + $tap_area + $macro_area) / $target }]
  # usable = (W - 2m)(H - 2m) - (W/4 - m)(H/3 - m), with W = aspect * H
  set a [expr { $aspect - $aspect / 12.0 }]
  set b [expr { -2 * $margin * ($aspect + 1) + $margin * ($aspect / 4.0 + 1 / 3.0) }]
  set c [expr { 3 * $margin * $margin - $needed }]
  set height [expr { (-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) }]
  set width [expr { $aspect * $height }]
  set row_length [expr { ($needed - $macro_area) / $row_height }]
  set tap_area [expr { $tap_area_um2 * $row_length * (1 / 25.0 + 2 / 40.0) }]
}

# The north macro row starts at 0.2 W and needs at least a 15 um east strip
set row_span [expr { 7 * 16.72 + 3 * 14.0 }]
set min_width [expr { ($row_span + 15.0 + $margin) / 0.8 }]
if { $width < $min_width } {
  puts "Floorplan: width [format %.1f $width] um is too narrow for the macro row, widened to [format %.1f $min_width] um"
  set width $min_width
  set height [expr { $width / $aspect }]
}

# Snap to the placement grid
set height [expr { ceil($height / $row_height) * $row_height }]
set width [expr { ceil($width / $site_width) * $site_width }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]

puts [format "Floorplan: cells %.1f um2 with %d scan flops, taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_flops $tap_area $macro_area]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
