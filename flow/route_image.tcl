# Picture of the routed layout
#
# The supply straps, rails and M7 supply pins would cover the signal wires,
# so they are left out of the picture. The database is not written back.

read_db $::env(RESULTS_DIR)/6_final.odb
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
