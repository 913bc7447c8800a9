# Soft blockages at the mouths of the channels between facing macros, so that
# the placer leaves their exits free for the read data. Repair buffers may
# still go there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros of the north row, west to east
set row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] >= [$core yMax] - $dbu } {
    lappend row [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set row [lsort -integer -index 0 $row]

set depth_below [expr { 6 * $dbu }]
set depth_inside [expr { 4 * $dbu }]
set mouths 0
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  lassign $left left_x0 left_x1 bottom
  set right_x0 [lindex $right 0]
  if { $right_x0 - $left_x1 < $dbu } {
    continue
  }
  set blockage [odb::dbBlockage_create $block $left_x1 [expr { $bottom - $depth_below }] \
    $right_x0 [expr { $bottom + $depth_inside }]]
  $blockage setSoft
  incr mouths
}
puts "Channels: $mouths soft blockages at the channel mouths"
