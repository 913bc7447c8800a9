# Clock root beside the clk_core pin
#
# The timing-driven placer pulls the clocking unit to the die centre, 110 um
# from the clock pin, because the phase counter fans out everywhere. The root
# gate, the dividers, the test muxes and the ungated stop and reset flops
# belong at the pin, so every tree starts there. The unit's cells are moved
# into a strip by the pin after global placement, and detailed placement
# legalizes them there. A placement region would be the usual means, but the
# global placer diverges on a region this small (GPL-0305).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]

# Strip of 30 um along the south edge, filled row by row from the pin outward
set strip_width [expr { 30 * $dbu }]
set row_height [expr { round(0.27 * $dbu) }]
set x0 [expr { $pin_x - $strip_width / 2 }]
set y0 [expr { [$core yMin] + $row_height }]

set cells {}
foreach inst [$block getInsts] {
  if { [string match "u_clocking/*" [$inst getName]] && ![$inst isFixed] } {
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  utl::error FLW 601 "Clock root: no cells under u_clocking"
}

set x $x0
set y $y0
foreach inst $cells {
  set width [[$inst getMaster] getWidth]
  if { $x + $width > $x0 + $strip_width } {
    set x $x0
    incr y $row_height
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Half the strip stays free for the legalizer
  incr x [expr { 2 * $width }]
}
puts [format "Clock root: %d cells of u_clocking moved beside the clock pin at x = %.2f um, up to y = %.2f um" \
  [llength $cells] [expr { double($pin_x) / $dbu }] [expr { double($y + $row_height) / $dbu }]]
