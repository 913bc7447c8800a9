# South-west keep-out for the chip's process monitor: no rows, no cells and no
# metal below M7

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set keepout_x [expr { [$die xMin] + ([$die xMax] - [$die xMin]) / 4 }]
set keepout_y [expr { [$die yMin] + ([$die yMax] - [$die yMin]) / 3 }]

# Rows
# Every row that reaches into the keep-out is replaced by one that starts
# on the first site east of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_y || [$box xMin] >= $keepout_x } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skip [expr { ($keepout_x - [$box xMin] + $site_width - 1) / $site_width }]
  set sites [expr { [$row getSiteCount] - $skip }]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr { [$box xMin] + $skip * $site_width }] $origin_y \
    $orient HORIZONTAL $sites $site_width
}

# Placement blockage
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_x $keepout_y

# Routing blockages on every layer below M7
foreach layer_name {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] $keepout_x $keepout_y
}

set dbu [$block getDbUnitsPerMicron]
puts "Keep-out: [expr { double($keepout_x) / $dbu }] x [expr { double($keepout_y) / $dbu }] um at the south-west corner"
