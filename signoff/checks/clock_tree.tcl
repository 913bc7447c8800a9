# Clock insertion delay and skew of a built tree, at every corner and mode

set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Limits (ps)
set core_insertion_limit [setting CORE_INSERTION_PS 350]
set divided_insertion_limit [setting DIVIDED_INSERTION_PS 420]
set skew_limit [setting SKEW_PS 80]

# Every corner and mode runs in an openroad session of its own, and this
# first session only starts them and collects their verdicts.
if { ![info exists ::env(CLOCK_CORNER)] } {
  set odb [setting ODB ""]
  set build [file normalize [setting CHECKS_BUILD [file join $project build checks clock_tree]]]
  if { $odb eq "" || ![file readable $odb] } {
    puts "cannot read the database '$odb'"
    puts FAIL
    exit 1
  }
  file mkdir $build
  set failed 0
  foreach mode [setting MODES "func shift"] {
    foreach corner [setting CORNERS "slow typical fast"] {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set log [file join $build ${mode}_${corner}.log]
      set status [catch { exec openroad -no_init -exit -threads [setting THREADS 2] [info script] >& $log }]
      set channel [open $log]
      set lines [split [read $channel] "\n"]
      close $channel
      # Figures of a session start with a bar, which is dropped here
      set verdict ""
      foreach line $lines {
        if { [string match "| *" $line] } {
          puts [string range $line 2 end]
        } elseif { [string match "FAIL: *" $line] } {
          puts $line
        } elseif { $line in {SESSION_PASS SESSION_FAIL} } {
          set verdict $line
        }
      }
      if { $status || $verdict ne "SESSION_PASS" } {
        if { $verdict eq "" } {
          puts "FAIL: mode $mode, corner $corner did not finish (see $log)"
        }
        incr failed
      }
      puts ""
    }
  }
  puts [expr { $failed ? "FAIL" : "PASS" }]
  exit [expr { $failed ? 1 : 0 }]
}

# One corner and mode
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set ::failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc finish {} {
  puts [expr { $::failures ? "SESSION_FAIL" : "SESSION_PASS" }]
  exit [expr { $::failures ? 1 : 0 }]
}

proc show { line } {
  puts "| $line"
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Liberty of the flavours in use
set lib_dir [file join $platform_dir lib NLDM]
set library [dict get {slow SS typical TT fast FF} $corner]
set flavours {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag] } {
    dict set flavours [dict get {SL SLVT L LVT R RVT} $tag] 1
  }
}
# The kit's release dates, as the platform reads them
foreach flavour [dict keys $flavours] {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${library}_nldm_${release}.lib*]]
    if { [llength $files] != 1 } {
      fail "no single $library Liberty for $group $flavour"
      finish
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty [file join $lib_dir $macro.lib]
}

# Constraints with propagated clocks
set ::clock_tree_built 1
set sdc [file join $project constraints fhtx_$mode.sdc]
if { [info exists ::env(SDC_[string toupper $mode])] } {
  set sdc [file normalize $::env(SDC_[string toupper $mode])]
}
set cwd [pwd]
cd $project
read_sdc $sdc
cd $cwd

# Parasitics
# ASAP7 has one set of wire parasitics, so every corner reads the same SPEF
# or the same estimate. A routed database needs its SPEF, because an estimate
# from placement there would ignore the routing.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set spef [string map [list CORNER $corner] [setting SPEF ""]]
if { $spef ne "" } {
  if { ![file readable $spef] } {
    fail "cannot read the SPEF $spef"
    finish
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif { $routed } {
  fail "the database is routed, but no SPEF was given"
  finish
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  if { ![info exists ::env(MIN_CLK_ROUTING_LAYER)] } {
    set channel [open [file join $project flow route.mk]]
    set found [regexp -line {^export MIN_CLK_ROUTING_LAYER *= *(\S+)} [read $channel] -> layer]
    close $channel
    if { !$found } {
      fail "no MIN_CLK_ROUTING_LAYER in flow/route.mk"
      finish
    }
    set ::env(MIN_CLK_ROUTING_LAYER) $layer
  }
  source [file join $project flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The tree is measured without the OCV derates, which the timing checks add
# on top, so that the figures compare with the Liberty budget of the plan.
unset_timing_derate

foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    fail "clock [get_name $clock] is not propagated"
  }
}

show "Mode $mode, corner $corner ($library Liberty of [join [lsort [dict keys $flavours]] {, }], $parasitics)"

# Sinks
# The divider flops are the sources of the divided clocks, not sinks of the
# core tree, so they are listed apart.
set dividers {}
foreach pattern {u_clocking/div2_q* u_clocking/div4_q*} {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] != 1 } {
    fail "no single divider flop matches $pattern"
  }
  foreach cell $cells {
    lappend dividers [get_full_name $cell]
  }
}

set arrival [dict create]
set sinks [dict create]
set sink_clock [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend unclocked $name
    continue
  }
  if { [llength $clocks] > 1 } {
    fail "$name has more than one clock: [lmap clock $clocks { get_name $clock }]"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set time [get_property $pin arrival_max_rise]
  set instance [file dirname $name]
  if { $instance in $dividers } {
    if { [string is double -strict $time] && abs($time) < 1e9 } {
      show [format "  divider %s on %s at %.1f ps" $name $clock $time]
    } else {
      show "  divider $name on $clock, no arrival"
    }
    continue
  }
  if { ![string is double -strict $time] || abs($time) > 1e9 } {
    lappend unclocked $name
    continue
  }
  dict set arrival $name $time
  dict set sink_clock $name $clock
  dict lappend sinks $clock $name
}
if { [llength $unclocked] } {
  fail "[llength $unclocked] clock pins get no clock, for example [lrange $unclocked 0 2]"
}

# Insertion and skew within each clock
show [format "  %-9s %6s %8s %8s %8s %6s %6s %6s" clock sinks min mean max limit skew limit]
foreach clock [lsort [dict keys $sinks]] {
  set names [dict get $sinks $clock]
  set sorted [lsort -real -index 1 [lmap name $names { list $name [dict get $arrival $name] }]]
  lassign [lindex $sorted 0] earliest minimum
  lassign [lindex $sorted end] latest maximum
  set total 0.0
  foreach item $sorted {
    set total [expr { $total + [lindex $item 1] }]
  }
  set mean [expr { $total / [llength $sorted] }]
  set skew [expr { $maximum - $minimum }]
  switch -- $clock {
    clk_core { set limit $core_insertion_limit }
    clk_div2 - clk_div4 { set limit $divided_insertion_limit }
    default { set limit none }
  }
  show [format "  %-9s %6d %8.1f %8.1f %8.1f %6s %6.1f %6s" $clock [llength $sorted] $minimum $mean $maximum $limit $skew $skew_limit]
  show "    earliest $earliest, latest $latest"
  if { $limit ne "none" && $maximum > $limit } {
    fail [format "%s insertion %.1f ps at %s is over %s ps" $clock $maximum $latest $limit]
  }
  if { $skew > $skew_limit } {
    fail [format "%s skew %.1f ps (%s to %s) is over %s ps" $clock $skew $earliest $latest $skew_limit]
  }
}
foreach clock {clk_core clk_div2 clk_div4} {
  if { $mode eq "func" && ![dict exists $sinks $clock] } {
    fail "no sinks on $clock"
  }
}

# Skew across every crossing
# Each endpoint that a path from one functional clock to another reaches is
# paired with every register of the launching clock in its fan-in. The
# figure is the capture clock pin's arrival less the launch clock pin's.
# Scan inputs are counted apart, because a chain stitched by location hops
# between the clocks, but scan_en holds every such hop off in mode func.
set functional [lmap clock [all_clocks] { get_name $clock }]
set functional [lsearch -all -inline -regexp $functional {^clk_(core|div2|div4)$}]
set path_cap 100000
if { [llength $functional] > 1 } {
  show [format "  %-22s %9s %6s %8s %8s %6s" crossing endpoints pairs least most limit]
}
foreach launch $functional {
  foreach capture $functional {
    if { $launch eq $capture } {
      continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
      -group_path_count $path_cap -endpoint_path_count 1]
    if { [llength $ends] >= $path_cap } {
      fail "$launch to $capture reaches the cap of $path_cap paths"
    }
    set seen [dict create]
    set ports 0
    set scan_hops 0
    set pairs 0
    set least {}
    set most {}
    foreach end $ends {
      set end_pin [$end pin]
      set end_name [get_full_name $end_pin]
      if { [dict exists $seen $end_name] } {
        continue
      }
      dict set seen $end_name 1
      if { [$end is_output_delay] } {
        incr ports
        continue
      }
      if { [string match */SI $end_name] } {
        incr scan_hops
        continue
      }
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      if { ![dict exists $arrival $capture_pin] } {
        fail "no clock arrival at $capture_pin, which captures $end_name"
        continue
      }
      set launched 0
      foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if { ![dict exists $sink_clock $start_name] || [dict get $sink_clock $start_name] ne $launch } {
          continue
        }
        incr launched
        incr pairs
        set skew [expr { [dict get $arrival $capture_pin] - [dict get $arrival $start_name] }]
        if { $least eq "" || $skew < [lindex $least 0] } {
          set least [list $skew $start_name $capture_pin]
        }
        if { $most eq "" || $skew > [lindex $most 0] } {
          set most [list $skew $start_name $capture_pin]
        }
      }
      if { !$launched } {
        set start_name [get_full_name [[[$end path] start_path] pin]]
        if { [llength [get_ports -quiet $start_name]] } {
          incr ports
        } else {
          fail "no $launch register found in the fan-in of $end_name, which the path from $start_name reaches"
        }
      }
    }
    set endpoints [expr { [dict size $seen] - $scan_hops }]
    if { $pairs == 0 } {
      show [format "  %-22s %9d %6d %8s %8s %6s" "$launch to $capture" $endpoints 0 - - $skew_limit]
    } else {
      show [format "  %-22s %9d %6d %8.1f %8.1f %6s" "$launch to $capture" $endpoints $pairs \
        [lindex $least 0] [lindex $most 0] $skew_limit]
    }
    if { $ports || $scan_hops } {
      show "    left out: $ports paths at ports, which the port budgets cover, and $scan_hops scan inputs"
    }
    foreach item [lsearch -all -inline -not [list $least $most] {}] {
      lassign $item skew start_name capture_pin
      if { abs($skew) > $skew_limit } {
        fail [format "%s to %s skew %.1f ps from %s to %s is over %s ps" $launch $capture $skew \
          $start_name $capture_pin $skew_limit]
      }
    }
  }
}
if { [llength $functional] < 2 } {
  show "  no crossings: one clock in mode $mode"
}

# Clock path slew
# Only where the constraints limit it. The limit is read from the SDC text,
# and the slew is read at every pin from the clock sources to the sinks,
# through the divider flops.
set channel [open $sdc]
set slew_limit {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line] } {
    if { ![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value] } {
      fail "cannot read the limit in: $line"
      continue
    }
    if { $slew_limit eq "" || $value < $slew_limit } {
      set slew_limit $value
    }
  }
}
close $channel
if { $slew_limit eq "" } {
  show "  no clock path slew limit in [file tail $sdc]"
} else {
  set sink_cells [dict create]
  foreach name [dict keys $arrival] {
    dict set sink_cells [file dirname $name] 1
  }
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend front $source
    }
  }
  set visited [dict create]
  set worst {0 none}
  while { [llength $front] } {
    set pin [lindex $front 0]
    set front [lrange $front 1 end]
    set name [get_full_name $pin]
    if { [dict exists $visited $name] } {
      continue
    }
    dict set visited $name 1
    set slew [get_property $pin slew_max]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew $name]
    }
    if { [dict exists $sink_cells [file dirname $name]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" && [llength [get_cells -quiet -of_objects $pin]] } {
      lappend front {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend front $load
      }
    }
  }
  show [format "  clock path slew: %d pins, worst %.1f ps at %s, limit %s ps" [dict size $visited] \
    {*}$worst $slew_limit]
  if { [lindex $worst 0] > $slew_limit } {
    fail [format "clock path slew %.1f ps at %s is over %s ps" {*}$worst $slew_limit]
  }
}

finish
