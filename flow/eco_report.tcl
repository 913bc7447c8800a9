# ECO report: slack before and after by mode and corner, endpoints fixed and
# cells added. It fails where a check is missing or a miss remains.

set reports $::env(REPORTS_DIR)
if { [info exists ::env(ECO_REPORT_DIR)] } {
  set reports $::env(ECO_REPORT_DIR)
}
set sessions {func_slow func_fast shift_slow shift_fast}

# The stage's report sums the rounds that eco-rounds kept; a round's own
# report reads only its folder
set stage [expr { ![info exists ::env(ECO_REPORT_DIR)] }]
set rounds [lsort -dictionary [glob -nocomplain -type d $reports/eco_round*]]
set kept [llength $rounds]
if { !$stage || $kept == 0 } {
  set rounds [list $reports]
}

proc read_lines { file } {
  if { ![file exists $file] } {
    utl::error FLW 831 "ECO report: [file tail $file] is missing, so a mode or corner was not read"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Round folders
# They must be numbered from 1 without a gap, and the last must hold the
# stage's own checks after the route. Folders left from a longer earlier run
# fail here.
if { $stage && $kept > 0 } {
  set number 0
  foreach round $rounds {
    incr number
    if { [file tail $round] != "eco_round$number" } {
      utl::error FLW 837 "ECO report: [file tail $round] found where eco_round$number should be"
    }
  }
  foreach session $sessions {
    if { [read_lines $round/5_eco_after_$session.txt]
         != [read_lines $reports/5_eco_after_$session.txt] } {
      utl::error FLW 838 "ECO report: the checks in [file tail $round] are not the stage's\
        last ones, so the folder is left from an earlier run"
    }
  }
}

# Checks
# Any kept round means that the repair ran, even when the clock trim alone
# started it and the first checks found nothing.
set repaired [expr { $stage && $kept > 0 }]
foreach session $sessions {
  foreach line [read_lines $reports/5_eco_before_$session.txt] {
    switch [lindex $line 0] {
      worst {
        set worst(before,$session,[lindex $line 1]) [lindex $line 2]
      }
      miss {
        set repaired 1
      }
      electrical {
        set electrical(before,$session,[lindex $line 1]) [lindex $line 2]
        if { [lindex $line 2] > 0 } {
          set repaired 1
        }
      }
    }
  }
}
# A clock trim that changed a tree starts the repair and the route as well
if { [file exists $reports/5_eco_repair_clock.txt] } {
  foreach line [read_lines $reports/5_eco_repair_clock.txt] {
    if { [lindex $line 0] == "changes" && [lindex $line 1] > 0 } {
      set repaired 1
    }
  }
}
if { $repaired } {
  foreach session $sessions {
    foreach line [read_lines $reports/5_eco_after_$session.txt] {
      switch [lindex $line 0] {
        worst {
          set worst(after,$session,[lindex $line 1]) [lindex $line 2]
        }
        miss {
          lappend misses(after,$session) [lrange $line 1 end]
        }
        endpoint {
          set endpoint($session,[lindex $line 1],[lindex $line 3]) [lindex $line 2]
        }
        electrical {
          set electrical(after,$session,[lindex $line 1]) [lindex $line 2]
        }
      }
    }
  }
}

# Misses of every round, each with its slack after the last route
set numbers {}
foreach round $rounds {
  set number 1
  regexp {^eco_round(\d+)$} [file tail $round] -> number
  lappend numbers $number
  foreach session $sessions {
    foreach line [read_lines $round/5_eco_before_$session.txt] {
      if { [lindex $line 0] != "miss" } {
        continue
      }
      lassign $line kind check slack name
      if { $repaired && ![info exists endpoint($session,$check,$name)] } {
        utl::error FLW 836 "ECO report: the last checks give no slack for $name ($check,\
          $session), which round $number listed"
      }
      lappend misses($number,$session) [list $check $slack $name]
      set listed($session,$check,$name) 1
    }
  }
}

set text {}
lappend text "ECO on 5_route.odb with margins of $::env(ECO_HOLD_MARGIN) ps (hold)\
  and $::env(ECO_SETUP_MARGIN) ps (setup)" ""

# Slack table
lappend text [format "%-6s %-6s %-6s %25s   %s" "" "" "" "worst slack (ps)" \
  "endpoints under the margin"]
lappend text [format "%-6s %-6s %-6s %12s %12s %8s %10s %8s %6s" mode corner check before after \
  before "any round" after fixed]
# The repair aims at the margins, so that the new route, which moves every
# slack by a few ps, leaves them at or above sign-off's zero. The stage fails
# on a slack under zero after the route; endpoints under the margin but not
# under zero are listed.
set remaining {}
set near {}
foreach session $sessions {
  lassign [split $session _] mode corner
  foreach check [expr { $corner == "slow" ? {setup hold} : {hold} }] {
    set margin [expr { $check == "setup" ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_HOLD_MARGIN) }]
    set before_count 0
    if { [info exists misses([lindex $numbers 0],$session)] } {
      foreach miss $misses([lindex $numbers 0],$session) {
        if { [lindex $miss 0] == $check } {
          incr before_count
        }
      }
    }
    set any_count 0
    set after_count 0
    set fixed 0
    foreach key [array names listed $session,$check,*] {
      incr any_count
      if { $repaired && $endpoint($key) >= $margin } {
        incr fixed
      }
    }
    if { $repaired } {
      set after $worst(after,$session,$check)
      if { [info exists misses(after,$session)] } {
        foreach miss $misses(after,$session) {
          if { [lindex $miss 0] == $check } {
            incr after_count
            lappend near "$mode $corner $miss"
            if { [lindex $miss 1] < 0 } {
              lappend remaining "$mode $corner $miss"
            }
          }
        }
      }
    } else {
      set after "-"
    }
    lappend text [format "%-6s %-6s %-6s %12.2f %12s %8d %10d %8d %6d" $mode $corner $check \
      $worst(before,$session,$check) $after $before_count $any_count $after_count $fixed]
  }
}
lappend text ""

# Electrical table
lappend text [format "%-6s %-6s %-12s %8s %8s" mode corner limit before after]
foreach session $sessions {
  lassign [split $session _] mode corner
  foreach check {slew capacitance} {
    if { ![info exists electrical(before,$session,$check)] } {
      utl::error FLW 834 "ECO report: no $check count before the ECO in $session"
    }
    set after "-"
    if { $repaired } {
      if { ![info exists electrical(after,$session,$check)] } {
        utl::error FLW 835 "ECO report: no $check count after the ECO in $session"
      }
      set after $electrical(after,$session,$check)
      if { $after > 0 } {
        lappend remaining "$mode $corner $after pins over the $check limit"
      }
    }
    lappend text [format "%-6s %-6s %-12s %8d %8s" $mode $corner $check \
      $electrical(before,$session,$check) $after]
  }
}
lappend text ""

if { !$repaired } {
  lappend text "Nothing is under the margins: the routed database goes on to the final stage unchanged."
} else {
  # Endpoints of each round, with the slack before the round and after the ECO
  foreach number $numbers {
    lappend text "Endpoints under the margin before round $number, and after the ECO:"
    set count 0
    foreach session $sessions {
      lassign [split $session _] mode corner
      if { ![info exists misses($number,$session)] } {
        continue
      }
      foreach miss $misses($number,$session) {
        lassign $miss check slack name
        lappend text [format "  %-6s %-5s %-5s %8.2f -> %8.2f ps  %s" $mode $corner $check $slack \
          $endpoint($session,$check,$name) $name]
        incr count
      }
    }
    if { $count == 0 } {
      lappend text "  none"
    }
    lappend text ""
  }

  lappend text "Endpoints under the margin after the ECO, each at or above zero unless listed as a miss:"
  foreach entry $near {
    lappend text "  $entry"
  }
  if { [llength $near] == 0 } {
    lappend text "  none"
  }
  lappend text ""

  # Cells and routing
  set total 0
  set rerouted 0
  set round_number 0
  foreach round $rounds {
    incr round_number
    if { [llength $rounds] > 1 } {
      lappend text "Round $round_number:"
    }
    foreach session {shift_fast func_fast shift_slow func_slow} {
      array unset summary
      foreach line [read_lines $round/5_eco_repair_$session.txt] {
        set summary([lindex $line 0]) [lrange $line 1 end]
      }
      incr total $summary(buffers)
      lappend text [format "Repair %-10s %3d buffers, %3d resized, %3d moved, %3d nets to reroute" \
        $session $summary(buffers) $summary(resized) $summary(moved) $summary(nets)]
    }
    array unset route
    foreach line [read_lines $round/5_eco_route.txt] {
      set route([lindex $line 0]) [lindex $line 1]
    }
    if { ![info exists route(done)] } {
      utl::error FLW 833 "ECO report: the detailed route did not finish"
    }
    incr rerouted $route(nets_rerouted)
    lappend text [format "Route: %d nets rerouted (%d released after DRT-1231), %d other nets\
      with new wires, %d violations, %d antenna rounds" $route(nets_rerouted) \
      $route(nets_released) $route(nets_disturbed) $route(violations) $route(antenna_rounds)]
  }
  lappend text "Buffers added: $total"
  lappend text "Nets rerouted: $rerouted in [llength $rounds] rounds"
  if { [file exists $reports/5_eco_repair_clock.txt] } {
    lappend text "" "Clock trim (predicted figures at SS, without the OCV derates):"
    foreach line [read_lines $reports/5_eco_repair_clock.txt] {
      lappend text "  $line"
    }
  }
}

set text [join $text "\n"]
puts $text
set file [open $reports/5_eco.rpt w]
puts $file $text
close $file

if { [llength $remaining] > 0 && ![info exists ::env(ECO_NEXT_ROUND)] } {
  utl::error FLW 832 "ECO report: [llength $remaining] misses are left,\
    the first: [lindex $remaining 0]"
}
