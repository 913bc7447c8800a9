# Supply feed points on the M7 straps, printed as the sign-off configuration's
# [power] sources
#
# The chip's bumps stand on a regular grid over the whole die with VDD and VSS
# interleaved. A bump's pad feeds every M7 strap of its rail that runs under
# it, and the nearest one where none does. The straps continue over the
# keep-out, so sites there are kept.

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

# M7 straps of each rail, as {x0 y0 x1 y1} in um
proc straps { net_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      lappend found [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
  return $found
}

# Nearest point on a strap's centre line to a bump site
proc on_strap { strap x y } {
  lassign $strap x0 y0 x1 y1
  if { $x1 - $x0 < $y1 - $y0 } {
    set center [expr { ($x0 + $x1) / 2 }]
    set along [expr { min(max($y, $y0), $y1) }]
    return [list $center $along [expr { abs($x - $center) + abs($y - $along) }]]
  }
  set center [expr { ($y0 + $y1) / 2 }]
  set along [expr { min(max($x, $x0), $x1) }]
  return [list $along $center [expr { abs($y - $center) + abs($x - $along) }]]
}

# Bump grid centred on the die
set columns [expr { int($width / $pitch) }]
set rows [expr { int($height / $pitch) }]
set x_start [expr { ($width - ($columns - 1) * $pitch) / 2 }]
set y_start [expr { ($height - ($rows - 1) * $pitch) / 2 }]

set nets {VDD VSS}
set points [dict create VDD {} VSS {}]
foreach net $nets {
  dict set strap_list $net [straps $net]
}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net [lindex $nets [expr { ($row + $column) % 2 }]]
    set x [expr { $x_start + $column * $pitch }]
    set y [expr { $y_start + $row * $pitch }]
    set under {}
    set best {}
    foreach strap [dict get $strap_list $net] {
      set candidate [on_strap $strap $x $y]
      if { [lindex $candidate 2] <= $pad / 2 } {
        lappend under $candidate
      }
      if { $best == {} || [lindex $candidate 2] < [lindex $best 2] } {
        set best $candidate
      }
    }
    if { $under == {} } {
      set under [list $best]
    }
    foreach point $under {
      dict lappend points $net [format {["M7", %.3f, %.3f]} [lindex $point 0] [lindex $point 1]]
    }
  }
}

puts [format "# %d x %d bump sites at %.1f um, VDD and VSS interleaved, %.1f um pads" \
  $columns $rows $pitch $pad]
foreach net $nets {
  puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
