# Parasitics of the routed block at one corner

set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set output [file join $::env(VIEWS_DIR) fhtx_$corner.spef]

if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/6_final.odb

# Via resistances as in the final report, in the units of the libraries
source $::env(LAYER_PARASITICS_FILE)

# The kit's rule file holds one density model, so both corners are extracted
# with model 0 and their files differ only in name.
cd $::env(VIEWS_DIR)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output
file delete fhtx.totCap

puts "Extraction: $corner parasitics in $output"
