# Share of SLVT standard cells in a database

set limit [expr { [info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 35 }]
if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "cannot read the database '[expr { [info exists ::env(ODB)] ? $::env(ODB) : {} }]'"
  puts FAIL
  exit 1
}
read_db $::env(ODB)

# Counting
# Every standard cell counts, logic, ties, buffers and clock cells alike.
# Taps, fillers and decaps carry no logic and are left out, and so are the
# macros.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    incr macros
  } elseif { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type] } {
    incr physical
  } elseif { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set cells [expr { [dict get $counts SL] + [dict get $counts L] + [dict get $counts R] }]
puts [format "%-6s %7s %7s" flavour cells share]
foreach {flavour name} {SL SLVT L LVT R RVT} {
  set share [expr { $cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0 }]
  puts [format "%-6s %7d %6.2f%%" $name [dict get $counts $flavour] $share]
}
puts [format "%-6s %7d" total $cells]
puts "left out: $physical taps, fillers and decaps, $macros macros"

set failed 0
if { [llength $unknown] } {
  puts "FAIL: [llength $unknown] cells of no known flavour, for example [lsort -unique [lrange $unknown 0 4]]"
  set failed 1
}
if { $cells == 0 } {
  puts "FAIL: no standard cells"
  set failed 1
} else {
  set share [expr { 100.0 * [dict get $counts SL] / $cells }]
  if { $share > $limit } {
    puts [format "FAIL: SLVT share %.2f%% is over %s%%" $share $limit]
    set failed 1
  } else {
    puts [format "SLVT share %.2f%% within %s%%" $share $limit]
  }
}
puts [expr { $failed ? "FAIL" : "PASS" }]
exit $failed
