# Clock trim on the extracted routed database, sourced by flow/eco.tcl in a
# session of mode func at SS
#
# The trees are balanced at CTS on the placement estimate. On the third
# layout it read the divided trees' means 45.6 and 19.1 ps behind the core
# mean where extraction found 14.6 and 12.8 ps, and so gave the core root
# seven delay buffers where the routed trees needed fewer. This trim reads the extracted trees
# and takes delay buffers out of the chains that the CTS stage built, or adds
# them on a scan_clk branch:
#
# - core root chain (u_core_mux_delay*) and ungated chain
#   (u_clocking/ungated_delay*): the numbers of stages out that leave the
#   largest smallest margin to the clk_core insertion limit, the skew limit
#   and the crossing limit, each pair of launch and capture registers across
#   the functional clocks predicted from its extracted skew;
# - scan_clk branches of the three test muxes (*_shift_delay*): stages out or
#   in until the spread of all sinks in mode shift is smallest.
#
# Each stage's delay is read on the extracted wires, at SS without the OCV
# derates as the clock tree check reads the trees, and the figures after the
# trim are predicted from them; the clock tree check measures the routed
# result. Nothing changes where every figure keeps TRIM_MARGIN to its limit.
# Ties go to fewer edits.

set core_limit 350.0
set skew_limit 80.0
set trim_margin 15.0

source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] eco_clock_procs.tcl]
unset_timing_derate

# Mode func, measured here
array set tree [tree_arrivals]
foreach domain {core div2 div4 ungated} {
  lassign $tree($domain) count($domain) lo($domain) mean($domain) hi($domain)
}
set core_chain [delay_chain "u_core_mux_delay*"]
# The ungated chain's last stage drives the flops and stays.
set ungated_chain [lrange [delay_chain "u_clocking/ungated_delay*"] 0 end-1]

# Mode shift, from flow/eco_clock_measure.tcl
set channel [open $::env(REPORTS_DIR)/5_eco_clock_shift.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  switch [lindex $line 0] {
    tree {
      lassign [lrange $line 1 end] domain - shift_lo($domain) shift_mean($domain) shift_hi($domain)
    }
    branch {
      lappend branch([lindex $line 1]) [lrange $line 2 end]
    }
    default {
      utl::error FLW 846 "Clock trim: unparsed line in 5_eco_clock_shift.txt: $line"
    }
  }
}
close $channel
foreach domain {core div2 div4 ungated} {
  if { ![info exists shift_mean($domain)] } {
    utl::error FLW 847 "Clock trim: no $domain tree in mode shift in 5_eco_clock_shift.txt"
  }
}

# Delay of the first n stages of a chain
proc chain_delay { chain n } {
  set sum 0.0
  foreach stage [lrange $chain 0 [expr { $n - 1 }]] {
    set sum [expr { $sum + [lindex $stage 1] }]
  }
  return $sum
}

# Core root and ungated flops
set pairs [crossing_pairs]
proc func_margins { core_move ungated_move } {
  upvar lo lo hi hi pairs pairs core_limit core_limit skew_limit skew_limit
  set latest [expr { max($hi(core) + $core_move, $hi(ungated) + $ungated_move) }]
  set earliest [expr { min($lo(core) + $core_move, $lo(ungated) + $ungated_move) }]
  set move [dict create core $core_move ungated $ungated_move div2 0.0 div4 0.0]
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch capture skew
    set worst [expr { max($worst, abs($skew + [dict get $move $capture] - [dict get $move $launch])) }]
  }
  return [list [expr { $core_limit - $latest }] [expr { $skew_limit - ($latest - $earliest) }] \
    [expr { $skew_limit - $worst }] $latest $worst]
}
# Margins rounded to 0.5 ps, smallest first, for comparison as a list
proc margin_key { margins } {
  lsort -real [lmap margin [lrange $margins 0 2] { expr { round($margin * 2) / 2.0 } }]
}
proc key_better { a b } {
  foreach x $a y $b {
    if { $x > $y } {
      return 1
    }
    if { $x < $y } {
      return 0
    }
  }
  return 0
}
set before [func_margins 0.0 0.0]
set core_cut 0
set ungated_cut 0
set best_key [margin_key $before]
if { [lindex $best_key 0] < $trim_margin } {
  for { set k 0 } { $k <= [llength $core_chain] } { incr k } {
    for { set j 0 } { $j <= [llength $ungated_chain] } { incr j } {
      set key [margin_key [func_margins [expr { -[chain_delay $core_chain $k] }] \
        [expr { -[chain_delay $ungated_chain $j] }]]]
      if { [key_better $key $best_key] } {
        set best_key $key
        set core_cut $k
        set ungated_cut $j
      }
    }
  }
}
set core_delta [chain_delay $core_chain $core_cut]
set ungated_delta [chain_delay $ungated_chain $ungated_cut]
set after [func_margins [expr { -$core_delta }] [expr { -$ungated_delta }]]

# Mode shift
# Every tree moves by the func chains' change, and each branch by its own:
# n < 0 takes -n stages out, n > 0 adds n buffers of the branch's mean stage.
foreach domain {core div2 div4 ungated} {
  set move($domain) 0.0
}
set move(core) [expr { -$core_delta }]
set move(ungated) [expr { -$ungated_delta }]
set all_stages {}
foreach mux {u_core_mux u_div2_mux u_div4_mux} {
  if { ![info exists branch($mux)] } {
    set branch($mux) {}
  }
  set all_stages [concat $all_stages $branch($mux)]
}
if { [llength $all_stages] == 0 } {
  utl::error FLW 848 "Clock trim: no delay stage on any scan_clk branch"
}
proc branch_move { stages all n } {
  if { $n < 0 } {
    return [expr { -[chain_delay $stages [expr { -$n }]] }]
  }
  set pool [expr { [llength $stages] > 0 ? $stages : $all }]
  return [expr { $n * [chain_delay $pool [llength $pool]] / [llength $pool] }]
}
# Every stage of a branch out, up to four buffers in
proc branch_options { stages } {
  set options {}
  for { set n [expr { -[llength $stages] }] } { $n <= 4 } { incr n } {
    lappend options $n
  }
  return $options
}
proc shift_spread { shifts } {
  upvar shift_lo lo shift_hi hi
  set low 1e9
  set high -1e9
  foreach domain {core div2 div4 ungated} {
    set low [expr { min($low, $lo($domain) + [dict get $shifts $domain]) }]
    set high [expr { max($high, $hi($domain) + [dict get $shifts $domain]) }]
  }
  return [expr { $high - $low }]
}
set base [dict create core $move(core) div2 0.0 div4 0.0 ungated $move(ungated)]
set spread_before_branches [shift_spread $base]
set choice [dict create u_core_mux 0 u_div2_mux 0 u_div4_mux 0]
set best_spread $spread_before_branches
if { $spread_before_branches > $skew_limit - $trim_margin } {
  set best_edits 0
  foreach c [branch_options $branch(u_core_mux)] {
    foreach d2 [branch_options $branch(u_div2_mux)] {
      foreach d4 [branch_options $branch(u_div4_mux)] {
        set shifts [dict create \
          core [expr { $move(core) + [branch_move $branch(u_core_mux) $all_stages $c] }] \
          div2 [branch_move $branch(u_div2_mux) $all_stages $d2] \
          div4 [branch_move $branch(u_div4_mux) $all_stages $d4] \
          ungated $move(ungated)]
        set spread [shift_spread $shifts]
        set edits [expr { abs($c) + abs($d2) + abs($d4) }]
        if { $spread < $best_spread - 0.5 || (abs($spread - $best_spread) <= 0.5 && $edits < $best_edits) } {
          set best_spread $spread
          set best_edits $edits
          set choice [dict create u_core_mux $c u_div2_mux $d2 u_div4_mux $d4]
        }
      }
    }
  }
}

# Edits
set removed {}
foreach stage [lrange $core_chain 0 [expr { $core_cut - 1 }]] {
  lappend removed [lindex $stage 0]
}
foreach stage [lrange $ungated_chain 0 [expr { $ungated_cut - 1 }]] {
  lappend removed [lindex $stage 0]
}
set added 0
foreach mux {u_core_mux u_div2_mux u_div4_mux} {
  set n [dict get $choice $mux]
  foreach stage [lrange $branch($mux) 0 [expr { -$n - 1 }]] {
    lappend removed [lindex $stage 0]
  }
}
set ::eco_extra_nets {}
foreach name $removed {
  lappend ::eco_extra_nets [remove_chain_buffer $name]
  puts "ECO clock: $name taken out"
}
foreach mux {u_core_mux u_div2_mux u_div4_mux} {
  for { set i 0 } { $i < [dict get $choice $mux] } { incr i } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_clocking/$mux/u_ao/A1] \
      -buffer_name ${mux}_shift_delay -net_name ${mux}_shift_clock
    incr added
  }
}

set ::eco_clock_summary [list "session clock" \
  [format "func clk_core latest %.1f -> %.1f ps" [lindex $before 3] [lindex $after 3]] \
  [format "func clk_core skew %.1f -> %.1f ps" [expr { $skew_limit - [lindex $before 1] }] \
    [expr { $skew_limit - [lindex $after 1] }]] \
  [format "func crossing %.1f -> %.1f ps over %d pairs" [lindex $before 4] [lindex $after 4] \
    [llength $pairs]] \
  [format "core_root out %d of %d, %.1f ps" $core_cut [llength $core_chain] $core_delta] \
  [format "ungated out %d of %d, %.1f ps" $ungated_cut [llength $ungated_chain] $ungated_delta] \
  [format "branches core %d div2 %d div4 %d" [dict get $choice u_core_mux] \
    [dict get $choice u_div2_mux] [dict get $choice u_div4_mux]] \
  [format "shift spread %.1f -> %.1f ps" \
    [shift_spread [dict create core 0.0 div2 0.0 div4 0.0 ungated 0.0]] $best_spread] \
  "removed [llength $removed]" "added $added" "changes [expr { [llength $removed] + $added }]"]
puts [join $::eco_clock_summary "\n"]
