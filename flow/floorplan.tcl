# Die and core, before the floorplan is initialized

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

# Outline
# The die is fixed at the 3:2 outline that 53% starting utilization gave the
# netlist at RTL freeze (doc/plan.rst, Floorplan), so a later netlist changes
# only the utilization, which the floorplan check reports.
set die_width 235.170
set die_height 156.870
set margin [expr { 4 * 0.27 }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# The keep-out is a quarter of the width by a third of the height
set usable [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width / 4 - $margin) * ($die_height / 3 - $margin) }]

puts [format "Floorplan: cells %.1f um2 with %d scan flops, macros %.1f um2, %.1f%% of the usable core before taps" \
  $cell_area $scan_flops $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $usable }]]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
