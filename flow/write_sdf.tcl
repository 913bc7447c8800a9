# SDF of the routed block at one corner
#
# Only that corner's Liberty is loaded, so every delay triple in the file is
# of that corner. The timing derates of the constraints do not enter write_sdf.

set corner $::env(SDF_CORNER)
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} elseif { $corner == "fast" } {
  set libraries $::env(FAST_LIB_FILES)
} else {
  error "SDF_CORNER must be slow or fast, not $corner"
}
foreach library $libraries {
  read_liberty $library
}

set results $::env(SDF_RESULTS)
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Propagated clocks, so the tree's own slews reach every clock pin
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC_FILE)

write_sdf -divider . -include_typ -digits 3 -no_timestamp $::env(SDF_FILE)
puts "SDF $corner written to $::env(SDF_FILE)"
