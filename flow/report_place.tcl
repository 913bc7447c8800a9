# Placed figures: cells, utilization, SLVT share, slack by clock and corner,
# the worst paths by module, and a layout picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/place_figures.txt w]

proc say { channel text } {
  puts $text
  puts $channel $text
}

# Cells
set logic 0
set ties 0
set physical 0
set macros 0
set slvt 0
set flops 0
set area 0.0
set by_module [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    incr macros
    continue
  }
  if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} } {
    incr physical
    continue
  }
  if { [$master getType] in {CORE_TIEHIGH CORE_TIELOW} } {
    incr ties
    continue
  }
  incr logic
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [string match "*_SL" $name] } {
    incr slvt
  }
  if { [string match "SDF*" $name] || [string match "DFF*" $name] } {
    incr flops
  }
  set module [lindex [split [$inst getName] /] 0]
  if { ![string match "u_*" $module] } {
    set module (top)
  }
  dict incr by_module $module
}
say $report "Cells: $logic logic ($flops flops), $ties ties, $physical taps and endcaps, [expr { $logic + $ties + $physical }] in all, $macros macros"
say $report [format "Logic area: %.0f um2, SLVT %.1f%% of the logic cells" $area [expr { 100.0 * $slvt / $logic }]]
foreach module [lsort [dict keys $by_module]] {
  say $report [format "  %-18s %7d" $module [dict get $by_module $module]]
}

# Slack by capture clock
proc slack_by_clock { delay corner } {
  set worst [dict create]
  set total [dict create]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    if { $clock == "" } {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
    if { $slack < 0 } {
      dict set total $clock [expr { [expr { [dict exists $total $clock] ? [dict get $total $clock] : 0 }] + $slack }]
    }
  }
  set lines {}
  foreach clock [lsort [dict keys $worst]] {
    set tns [expr { [dict exists $total $clock] ? [dict get $total $clock] : 0 }]
    lappend lines [format "  %-9s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock $delay $corner \
      [dict get $worst $clock] $tns]
  }
  return $lines
}
say $report "Slack at placement, ideal clocks"
foreach {delay corner} {max slow min slow min fast} {
  foreach line [slack_by_clock $delay $corner] {
    say $report $line
  }
}

# Worst setup paths at SS, counted by the modules of their ends
set ends [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  dict incr ends "$from -> $to"
}
say $report "Failing setup endpoints at SS (worst 500) by start and end module"
foreach key [lsort [dict keys $ends]] {
  say $report [format "  %-40s %5d" $key [dict get $ends $key]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/place_worst_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  > $::env(REPORTS_DIR)/place_worst_hold.rpt

# Layout picture
# The supply rails would hide the cells, so they are left out of the picture.
# The database is not written back. Cells are drawn only at 0.25 um a pixel
# or finer.
if { [env_var_exists_and_non_empty IMAGE_FILE] } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
  save_image -resolution 0.25 $::env(IMAGE_FILE)
}
