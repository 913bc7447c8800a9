# ECO timing check of one mode at one corner on an extracted database
#
# Setup is judged at the slow corner and hold at both, as in sign-off. The
# worst slacks and every endpoint under its margin go to a list that the
# repair sessions and the ECO report read.

set state $::env(ECO_STATE)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

set libraries [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}

# The parasitics come before the constraints, because the port budgets take
# the mean clock arrival when the SDC is read, as sign-off does.
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)

# Annotation
# Drivers without a load (unread inputs, unused macro outputs) have no
# parasitics in any SPEF. Any other driver without them means the SPEF does
# not belong to this database.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set missing {}
foreach line [split $text "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr { $iterm != "NULL" ? [$iterm getNet] : [[$block findBTerm $name] getNet] }]
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 801 "ECO check $mode $corner: [llength $missing] loaded drivers have no parasitics\
    in $::env(ECO_SPEF), the first [lindex $missing 0]"
}

# Worst slacks and endpoints under the margin
proc misses { check margin } {
  set found {}
  foreach path [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $found]
}

set lines [list "mode $mode" "corner $corner"]
set checks [expr { $corner == "slow" ? {setup hold} : {hold} }]
foreach check $checks {
  set path_delay [expr { $check == "setup" ? "max" : "min" }]
  set margin [expr { $check == "setup" ? $setup_margin : $hold_margin }]
  set worst [sta::worst_slack_cmd $path_delay]
  lappend lines [format "worst %s %.2f" $check [sta::time_sta_ui $worst]]
  set endpoints [misses $path_delay $margin]
  foreach miss $endpoints {
    lappend lines [format "miss %s %.2f %s" $check {*}$miss]
  }
  puts [format "ECO %s %s %s: worst %s slack %.2f ps, %d endpoints under the margin of %s ps" \
    $state $mode $corner $check [sta::time_sta_ui $worst] [llength $endpoints] $margin]
  report_checks -path_delay $path_delay -digits 2 -fields {slew cap input_pins} \
    -format full_clock_expanded
}

# Slew and capacitance limits, counted as sign-off counts its electrical
# misses. Fanout is left out: its count stops this OpenSTA with a segmentation
# fault (in sta::CheckFanouts::check), and repair_design handles it with the
# other two.
foreach check {slew capacitance} {
  set count [sta::max_${check}_violation_count]
  lappend lines "electrical $check $count"
  puts "ECO $state $mode $corner: $count pins over the $check limit"
  if { $count > 0 } {
    report_check_types -max_$check -violators
  }
}

# Endpoints of every round so far, as they are now
# A later route can move an endpoint that an earlier round fixed, so the
# checks before each round are read, and the stage's report takes every
# figure from the last round's checks.
if { $state == "after" } {
  set files {}
  for { set round 1 } { $round < $::env(ECO_ROUND) } { incr round } {
    lappend files $::env(REPORTS_DIR)/eco_round$round/5_eco_before_${mode}_${corner}.txt
  }
  lappend files $::env(REPORTS_DIR)/5_eco_before_${mode}_${corner}.txt
  set timed {}
  foreach file $files {
    if { ![file exists $file] } {
      utl::error FLW 802 "ECO check $mode $corner: $file is missing, so the endpoints of a round\
        cannot be timed"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
      if { [lindex $line 0] != "miss" } {
        continue
      }
      lassign $line kind check slack name
      if { [dict exists $timed $check,$name] } {
        continue
      }
      dict set timed $check,$name 1
      set path_delay [expr { $check == "setup" ? "max" : "min" }]
      set pin [sta::find_pin $name]
      if { $pin == "NULL" } {
        set pin [get_ports $name]
      }
      lappend lines [format "endpoint %s %.2f %s" $check [get_property $pin slack_$path_delay] $name]
      report_checks -path_delay $path_delay -to $pin -digits 2 -fields {slew cap input_pins} \
        -format full_clock_expanded
    }
  }
}

set file [open $::env(REPORTS_DIR)/5_eco_${state}_${mode}_${corner}.txt w]
puts $file [join $lines "\n"]
close $file
