# Timing, insertion and skew of a built tree at one corner
#
# Insertion is the mean of the early and late arrival at each clock pin, as
# the port budgets count it.

set corner $::env(REPORT_CORNER)
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if { [info exists ::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }
}

# Slack by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts [format "SLACK %-9s %-5s setup %8.1f hold %8.1f ps" $name $corner \
    [get_property [lindex [find_timing_paths -path_delay max -to $clock] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -to $clock] 0] slack]]
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Insertion and skew within each clock, dividers and the root gate left out
foreach clock [get_clocks *] {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [regexp {div[24]_q} [get_full_name $pin]] } {
      continue
    }
    lappend values [arrival $pin]
  }
  if { [llength $values] == 0 } {
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set range([get_name $clock]) [list $low $high]
  puts [format "INSERTION %-9s %-5s sinks %5d min %6.1f mean %6.1f max %6.1f skew %5.1f ps" \
    [get_name $clock] $corner [llength $values] $low [expr { $sum / [llength $values] }] $high \
    [expr { $high - $low }]]
}

# Skew across crossings
# Every crossing register pair lies within the two clocks' ranges, so the
# widest spread between them bounds the skew of every crossing path.
foreach from [array names range] {
  foreach to [array names range] {
    if { [string compare $from $to] >= 0 } {
      continue
    }
    lassign $range($from) from_low from_high
    lassign $range($to) to_low to_high
    puts [format "CROSSING %-9s %-9s %-5s skew at most %5.1f ps" $from $to $corner \
      [expr { max($from_high - $to_low, $to_high - $from_low) }]]
  }
}
