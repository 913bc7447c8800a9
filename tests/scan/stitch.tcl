# Scan stitch on a copy of the placed database, legalized and written out

read_db $::env(SCAN_ODB)
source $::env(SCAN_SCRIPT)

detailed_placement
set legal [expr { ![catch { check_placement -verbose } message] }]
global_connect

# Chain wire after legalization, from the chain list
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stream [open [file join $::env(RESULTS_DIR) scan_chains.txt]]
set previous {}
set wire 0.0
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign [split $line] chain position name
  set place [[$block findInst $name] getLocation]
  if { $position > 0 } {
    set wire [expr { $wire + abs([lindex $place 0] - [lindex $previous 0]) \
      + abs([lindex $place 1] - [lindex $previous 1]) }]
  }
  set previous $place
}
close $stream
puts [format "Chain wire between flops after legalization: %.0f um" [expr { $wire / $micron }]]

# Physical cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(CORE_(WELLTAP|SPACER|ANTENNACELL|FEEDTHROUGH)|ENDCAP)} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}

write_db $::env(SCAN_OUT_ODB)
write_verilog -remove_cells $physical $::env(SCAN_OUT_NETLIST)
if { !$legal } {
  puts "Placement check: $message"
  puts "FAIL"
  exit 1
}
puts "Placement check: no violations"
puts "PASS"
