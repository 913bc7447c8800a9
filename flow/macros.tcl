# Macro placement: the north row of 256x128 macros and the ingress register
# files in the west column, derived from the die size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

proc find_macro { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "*${name}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 902 "Expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places a macro with its lower left corner at or just below (x, y), moved
# down so far that its M4 pins lie on the M4 tracks
proc place_on_track { inst x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin tracks step
  set pin_center 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set box [$mterm getBBox]
      set pin_center [expr { ([$box yMin] + [$box yMax]) / 2 }]
      break
    }
  }
  set y_dbu [expr { round($y * $dbu) }]
  set y_dbu [expr { $y_dbu - ((($y_dbu + $pin_center - $origin) % $step) + $step) % $step }]
  set x_dbu [expr { round($x * $dbu) }]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr { double($x_dbu) / $dbu }] [expr { double($y_dbu) / $dbu }]]
  $inst setPlacementStatus FIRM
}

# North row
# The beam bank faces the west column. Then come three facing pairs, each
# sharing one channel: the left macro is mirrored so that its pins face
# east, the right one stands R0 with its pins west. Backs abut. Pins run down
# the long edge with read data at the bottom, so read data face south toward
# the array in both orientations.
set ram_width 16.72
set ram_height 84.0
set channel 14.0
set east_strip_target 20.0
set row_start [expr { 0.2 * $width }]
set spare [expr { $core_right - $row_start - 7 * $ram_width - 3 * $channel - $east_strip_target }]
if { $spare > 0 } {
  set channel [expr { $channel + floor($spare / 3 * 10) / 10 }]
}

set x $row_start
foreach {name orient channel_after} {
  u_beam_bank    R0 0
  u_wbank_a_even MY 1
  u_wbank_a_odd  R0 0
  u_wbank_b_even MY 1
  u_wbank_b_odd  R0 0
  u_egress_bank0 MY 1
  u_egress_bank1 R0 0
} {
  place_on_track [find_macro $name] $x [expr { $core_top - $ram_height }] $orient
  set x [expr { $x + $ram_width + ($channel_after ? $channel : 0) }]
}
set east_strip [expr { $core_right - $x }]
puts [format "Macros: north row from x = %.2f um, channels %.2f um, east strip %.2f um" \
  $row_start $channel $east_strip]
if { $east_strip < 15.0 } {
  utl::error FLW 903 "The east strip is [format %.2f $east_strip] um, less than 15 um"
}

# West column
# Both ingress register files stand above the keep-out, stacked, with their
# pins toward the core. The gap to the west edge holds the grid port's input
# registers and is wide enough for its rows to take taps.
set west_gap 14.0
set rf_y [expr { $height / 3 + 2.0 }]
foreach name {u_ingress_rf0 u_ingress_rf1} {
  set inst [find_macro $name]
  place_on_track $inst [expr { $core_left + $west_gap }] $rf_y MY
  set rf_y [expr { double([[$inst getBBox] yMax]) / $dbu + 0.1 }]
}
