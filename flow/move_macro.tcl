# Copy of a placed database with one weight bank moved 2 um west, for the
# floorplan check's own fault run

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*u_wbank_a_odd*" [$inst getName]] && [[$inst getMaster] getType] == "BLOCK" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x - 2 * [$block getDbUnitsPerMicron] }] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FAULT_ODB)
