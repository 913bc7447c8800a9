# Copy of a placed database without the spare cells of the north 3 region
# (x from W/2 to 3W/4, y above 2H/3), or without any spare cell when
# SPARE_FAULT is all, for the floorplan check's own fault run

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
set chosen {}
foreach inst [$block getInsts] {
  if { ![string match "spare_*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yMin] }]
  if { $::env(SPARE_FAULT) == "all" || (2 * $x >= [$die dx] && 4 * $x < 3 * [$die dx] && 3 * $y >= 2 * [$die dy]) } {
    lappend chosen $inst
  }
}

# The tie nets are dont_touch too, and odb refuses to take a pin off one
foreach inst $chosen {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [regexp {^spare_} [[$iterm getNet] getName]] } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
}
foreach inst $chosen {
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if { [regexp {^spare_[0-9]+_low_[0-9]+$} [$net getName]] && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "Spare fault: $removed spare cells removed"
write_db $::env(FAULT_ODB)
