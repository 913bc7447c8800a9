# Netlist of a database as text, for the functional ECO's comparison

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  puts $out [list B [$bterm getName] [$bterm getIoType] [$net getName]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [list I [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $out [list P [$iterm getIoType] [[$iterm getMTerm] getName] [$net getName]]
  }
}

close $out
