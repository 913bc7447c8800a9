# ECO repair of one mode at one corner on the routed database
#
# Hold misses get buffers and, at the slow corner, slew and capacitance
# misses get repair and setup misses sizing and buffers.
# Only the new and resized cells are legalized, and every net that they touch
# loses its wire, so the route session redraws just those nets.

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set task [expr { [info exists ::env(ECO_TASK)] ? $::env(ECO_TASK) : "timing" }]
set session [expr { $task == "clock" ? "clock" : "${mode}_$corner" }]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

proc write_summary { lines } {
  set file [open $::env(REPORTS_DIR)/5_eco_repair_$::session.txt w]
  puts $file [join $lines "\n"]
  close $file
}

# Endpoints that the checks listed
set listed {}
set own 0
foreach file [glob $::env(REPORTS_DIR)/5_eco_before_*.txt] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { [lindex $line 0] == "miss" } {
      lappend listed [lindex $line 3]
      if { [file tail $file] == "5_eco_before_$session.txt" } {
        incr own
      }
    }
  }
  close $channel
}
set listed [lsort -unique $listed]
if { [llength $listed] > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 811 "ECO: [llength $listed] endpoints are under the margins, more than the\
    ECO_MAX_ENDPOINTS of $::env(ECO_MAX_ENDPOINTS). Repair them in the flow."
}

# A fast session only adds hold buffers, so without misses of its own it
# passes the database on, unless the clock trim changed a tree. The slow
# sessions always run, because a buffer from a fast session can take setup
# slack there. The trim's summary stays through every round, but only round
# 1 starts from the trimmed database.
set clock_changes 0
set clock_file $::env(REPORTS_DIR)/5_eco_repair_clock.txt
if { $task != "clock" && $::env(ECO_ROUND) == 1 && [file exists $clock_file] } {
  set channel [open $clock_file]
  regexp -line {^changes (\d+)$} [read $channel] -> clock_changes
  close $channel
}
if { $task == "timing" && $corner == "fast" && $own == 0 && $clock_changes == 0 } {
  puts "ECO repair $mode $corner: no endpoint under the margin, database passed on"
  file copy -force $input $output
  write_summary [list "session $session" "endpoints 0" "buffers 0" "resized 0" "moved 0" "nets 0"]
  exit
}

set libraries [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}
read_db $input

# Parasitics
# Every net with a wire takes its values from a SPEF that flow/eco_extract.tcl
# wrote in a session of its own. The extractor must not run here, because it
# rewrites every wire that this session saves: it drops the router's patches
# and leaves stacked vias without a segment between them, and the detailed
# router cannot start from such wires. In the first round a net that an
# earlier session changed has no wire yet and keeps its placement estimate.
# A later round starts from the database that the ECO's own route wrote, on
# which repair_timing stops with EST-0104 after estimate_parasitics, so there
# such a net counts only its pins' load until the checks after the route.
source $::env(LAYER_PARASITICS_FILE)
if { $::env(ECO_ROUND) == 1 } {
  estimate_parasitics -placement
}
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc worst { path_delay } {
  sta::time_sta_ui [sta::worst_slack_cmd $path_delay]
}

# Cells as routed, fillers aside
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

if { $task == "clock" } {
  source [file join [file dirname [info script]] eco_clock.tcl]
} else {
# Hold
set hold_before [worst min]
puts [format "ECO repair %s %s: worst hold %.2f ps before" $mode $corner $hold_before]
if { $hold_before < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Endpoints that repair_timing left (RSZ-0064) get buffers in front of the
# pin itself, up to four each. Their names are taken first, because a new
# buffer makes the timer's paths invalid.
set left {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend left [get_full_name [get_property $path endpoint]]
}
set extra 0
foreach name $left {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    set pin [get_ports $name]
  }
  set count 0
  while { [get_property $pin slack_min] < $hold_margin && $count < 4 } {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -buffer_name eco_hold \
      -net_name eco_hold
    incr count
  }
  puts [format "ECO repair %s %s: %d buffers at %s, hold slack %.2f ps" $mode $corner $count \
    [get_full_name $pin] [get_property $pin slack_min]]
  incr extra $count
}

# Slew and capacitance at the slow corner, on the extracted wires, with a
# margin in percent of each limit, because the route after the ECO moves every
# slew a little: on the third layout a pin 2 ps under its limit came out
# 1 ps over it.
if { $corner == "slow" } {
  repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) \
    -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -verbose
}

# Setup at the slow corner, by sizing and buffering
# Sizing alone took the first 2.0 layout's worst path from -34.7 to only
# -12.5 ps after the route, on a net of 16 fF behind a NAND2x1.
if { $corner == "slow" } {
  set setup_before [worst max]
  puts [format "ECO repair %s %s: worst setup %.2f ps before" $mode $corner $setup_before]
  if { $setup_before < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
}

}

# Legalization
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists routed($name)] && [lindex $routed($name) 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets
# Every net on a new, resized or moved cell loses its wire. That includes the
# net that fed a load pin which now sits behind a new buffer.
set buffers 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed($name)] } {
    incr buffers
    lassign [$inst getLocation] x y
    puts [format "ECO repair %s %s: new %s (%s) at %.3f %.3f um" $mode $corner $name \
      [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } elseif { [lindex $routed($name) 0] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [lindex $routed($name) 1] != [$inst getLocation] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend changed $net
    }
  }
}
if { [info exists ::eco_extra_nets] } {
  set changed [concat $changed $::eco_extra_nets]
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if { $task == "clock" } {
  write_summary [concat $::eco_clock_summary [list "buffers $buffers" "nets [llength $changed]"]]
} else {
set hold_after [worst min]
set lines [list "session $session" "endpoints $own" "buffers $buffers" "resized $resized" \
  "moved $moved" "nets [llength $changed]" [format "hold %.2f %.2f" $hold_before $hold_after]]
puts [format "ECO repair %s %s: %d buffers (%d after repair_timing), %d resized, %d moved,\
  %d nets to reroute, worst hold %.2f ps" $mode $corner $buffers $extra $resized $moved \
  [llength $changed] $hold_after]
if { $corner == "slow" } {
  set setup_after [worst max]
  lappend lines [format "setup %.2f %.2f" $setup_before $setup_after]
  puts [format "ECO repair %s %s: worst setup %.2f ps" $mode $corner $setup_after]
}
write_summary $lines
}

write_db $output
