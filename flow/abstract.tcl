# Abstract of the routed block, with the keep-out left free below M7
#
# The abstract blocks every layer over the whole outline. The chip places its
# process monitor in the keep-out and wires it on M1 to M6, so every layer
# but M7 gets its obstruction cut back to the outline less the keep-out.

read_db $::env(VIEW_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep-out, from its M1 routing obstruction at the south-west corner
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M1" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] } {
    set keepout [list [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}
if { $keepout == {} } {
  utl::error FLW 801 "Abstract: no keep-out obstruction at the south-west corner"
}
lassign $keepout keepout_x keepout_y

set full [file join $::env(VIEWS_DIR) fhtx_full.lef]
write_abstract_lef -bloat_occupied_layers $full

set input [open $full]
set output [open [file join $::env(VIEWS_DIR) fhtx.lef] w]
set in_obstruction 0
set layer ""
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
  } elseif { $in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $in_obstruction && $layer != "M7" \
      && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] \
      && $x0 < $keepout_x && $y0 < $keepout_y } {
    puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" $keepout_x $y0 $x1 $y1]
    puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $keepout_y $keepout_x $y1]
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $full
puts [format "Abstract: keep-out %.2f x %.2f um free below M7" $keepout_x $keepout_y]
