# Hand-off SDC against the frozen constraints of its mode at one corner

set role $::env(CHECK_ROLE)
set sdc $::env(CHECK_SDC)
set table $::env(CHECK_TABLE)
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL: $message"
  puts "SDC FAIL"
  exit 1
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Sign-off install out of reach
# The hand-off session runs with the install hidden under an empty mount, so
# an SDC that still sources it cannot be read there. Its text must not name it
# either.
if { ![file readable $sdc] } {
  stop "$sdc cannot be read"
}
if { $role == "handoff" } {
  set hidden $::env(CHECK_HIDDEN)
  if { [llength [glob -nocomplain -directory $hidden *]] > 0 } {
    stop "$hidden is reachable in the session of the hand-off SDC"
  }
  set handle [open $sdc]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if { [string match -nocase *signoff* $line] } {
      fail "$sdc line $number names the sign-off install: [string trim $line]"
    }
  }
  close $handle
} elseif { $role != "frozen" } {
  stop "unknown role $role"
}

# The block at the corner
# The frozen constraints are read as the views step reads them, in openroad on
# the routed database. Their helper leaves the macros out of the mean clock
# arrival only where it finds a database, so in plain sta they can pick a
# register whose arrivals differ by a few tenths of a picosecond. The hand-off
# SDC is read in plain sta on the netlist, as the chip reads it.
sta::set_thread_count 2
foreach library $::env(CHECK_LIBERTY_FILES) {
  read_liberty $library
}
if { $role == "frozen" } {
  read_db $::env(CHECK_DATABASE)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design fhtx
}

# The frozen constraints pick each budget's reference register on the
# extracted layout, so the parasitics go first. They are read again after the
# constraints, because a load set after read_spef is timed wrongly.
read_spef $::env(CHECK_SPEF)

# Port delays as set, by direction, port, side and data transition
set delays [dict create]

proc record_delay { direction pin edge clock clock_edge reference side add delay } {
  set port [sta::get_full_name $pin]
  set clock_name [expr { $clock == "NULL" ? "none" : [sta::get_name $clock] }]
  set reference_name [expr { $reference == "NULL" ? "none" : [sta::get_full_name $reference] }]
  set sides [expr { $side in {min max} ? $side : {min max} }]
  set transitions [expr { $edge in {rise fall} ? $edge : {rise fall} }]
  foreach limit $sides {
    foreach transition $transitions {
      set key [list $direction $port $limit $transition]
      set entry [list $clock_name $clock_edge $reference_name $delay]
      if { $add && [dict exists $::delays $key] } {
        set entries [lsearch -all -inline -not -glob [dict get $::delays $key] [list $clock_name $clock_edge *]]
        dict set ::delays $key [lappend entries $entry]
      } else {
        dict set ::delays $key [list $entry]
      }
    }
  }
}

rename ::sta::set_input_delay_cmd ::sta::check_set_input_delay_cmd
proc ::sta::set_input_delay_cmd { pin edge clock clock_edge reference source network side add delay } {
  record_delay input $pin $edge $clock $clock_edge $reference $side $add $delay
  ::sta::check_set_input_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}

rename ::sta::set_output_delay_cmd ::sta::check_set_output_delay_cmd
proc ::sta::set_output_delay_cmd { pin edge clock clock_edge reference source network side add delay } {
  record_delay output $pin $edge $clock $clock_edge $reference $side $add $delay
  ::sta::check_set_output_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}

# Only the frozen constraints read the flow's flag for a built tree.
if { $role == "frozen" } {
  set ::clock_tree_built 1
}
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc is not read: $message"
}
read_spef $::env(CHECK_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Port constraints
# Each delay is taken from the ideal edge of its clock: the value plus the
# arrival of that clock at the reference register, late for a maximum and
# early for a minimum.
set measured [dict create]
set references [dict create]
dict for {key entries} $delays {
  set limit [lindex $key 2]
  set values {}
  foreach entry [lsort $entries] {
    lassign $entry clock clock_edge reference delay
    set offset [ps $delay]
    if { $reference != "none" } {
      set vertex [lindex [[get_pins $reference] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $clock_edge $limit]
      if { $path == "NULL" } {
        stop "$clock does not reach the reference pin $reference"
      }
      set offset [expr { $offset + [ps [$path arrival]] }]
      dict set references $clock $reference 1
    }
    lappend values [list $clock $clock_edge [format %.3f $offset]]
  }
  dict set measured [concat delay $key] $values
}

# Port-path slacks
# Setup and hold at each port, the worst over its paths. A port without a
# constrained path gets "none". Clock ports are left out, since their slack
# is that of every path that they clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend ports [get_full_name $port]
  }
}
set timed 0
foreach name [lsort $ports] {
  set port [get_ports $name]
  foreach {check limit} {setup max hold min} {
    foreach transition {rise fall} {
      set slack [get_property $port slack_${limit}_$transition]
      if { [string is double -strict $slack] && abs($slack) < 1e6 } {
        set slack [format %.3f $slack]
        incr timed
      } else {
        set slack none
      }
      dict set measured [list slack $name $check $transition] $slack
    }
  }
}

if { [dict size $delays] == 0 } {
  stop "$sdc sets no input or output delay"
}
if { $timed == 0 } {
  stop "no port path is timed with $sdc"
}

set reference_text {}
dict for {clock pins} $references {
  lappend reference_text "$clock at [join [dict keys $pins] {, }]"
}

# Frozen session: the table for the hand-off session
if { $role == "frozen" } {
  set handle [open $table w]
  dict for {key value} $measured {
    puts $handle [list $key $value]
  }
  close $handle
  puts "Frozen $sdc: [dict size $delays] port delays, $timed port slacks"
  puts "Frozen reference registers: [join $reference_text {; }]"
  exit 0
}

# Hand-off session: every entry against the frozen table
if { ![file readable $table] } {
  stop "the frozen table $table is missing"
}
set frozen [dict create]
set handle [open $table]
foreach line [split [read $handle] "\n"] {
  if { $line != "" } {
    dict set frozen [lindex $line 0] [lindex $line 1]
  }
}
close $handle

set worst [dict create delay {0 -} slack {0 -}]
set compared [dict create delay 0 slack 0]
foreach key [lsort -unique [concat [dict keys $frozen] [dict keys $measured]]] {
  set kind [lindex $key 0]
  set label [lrange $key 1 end]
  if { ![dict exists $measured $key] } {
    fail "$label: in the frozen constraints only"
    continue
  }
  if { ![dict exists $frozen $key] } {
    fail "$label: in the hand-off SDC only"
    continue
  }
  set ours [dict get $measured $key]
  set theirs [dict get $frozen $key]
  dict incr compared $kind
  if { $kind == "delay" } {
    if { [llength $ours] != [llength $theirs] } {
      fail "$label: hand-off SDC $ours, frozen $theirs"
      continue
    }
    foreach entry $ours other $theirs {
      lassign $entry clock clock_edge offset
      lassign $other other_clock other_edge other_offset
      if { $clock != $other_clock || $clock_edge != $other_edge } {
        fail "$label: hand-off SDC on $clock $clock_edge, frozen on $other_clock $other_edge"
        continue
      }
      set difference [expr { abs($offset - $other_offset) }]
      if { $difference > [lindex [dict get $worst delay] 0] } {
        dict set worst delay [list $difference $label]
      }
      if { $difference > 0.5 } {
        fail [format "%s: hand-off SDC %.2f ps after %s, frozen %.2f ps (%.2f ps apart)" \
          $label $offset $clock $other_offset $difference]
      }
    }
  } else {
    if { $ours == "none" || $theirs == "none" } {
      if { $ours != $theirs } {
        fail "$label slack: hand-off SDC $ours, frozen $theirs"
      }
      continue
    }
    set difference [expr { abs($ours - $theirs) }]
    if { $difference > [lindex [dict get $worst slack] 0] } {
      dict set worst slack [list $difference $label]
    }
    if { $difference > 0.5 } {
      fail [format "%s slack: hand-off SDC %.2f ps, frozen %.2f ps (%.2f ps apart)" \
        $label $ours $theirs $difference]
    }
  }
}

# Summary
puts ""
puts "SDC $sdc against the frozen constraints at $::env(CHECK_CORNER)"
puts [format "%-12s %8s %12s  %s" compared entries "worst (ps)" at]
foreach kind {delay slack} {
  lassign [dict get $worst $kind] difference label
  puts [format "%-12s %8d %12.3f  %s" "port $kind" [dict get $compared $kind] $difference $label]
}
puts "Hand-off reference registers: [join $reference_text {; }]"
if { $failures > 0 } {
  puts "SDC FAIL ($failures)"
  exit 1
}
puts "SDC PASS"
