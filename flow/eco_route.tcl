# Detailed route of the nets that the ECO repair left without wires, then
# fill and supply connections

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)

proc record { line } {
  set file [open $::env(REPORTS_DIR)/5_eco_route.txt [expr { $::attempt == 1 ? "w" : "a" }]]
  puts $file $line
  close $file
}

proc open_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

set open [open_nets $block]
puts "ECO route: attempt $attempt, [llength $open] nets without wires"
if { [llength $open] == 0 } {
  puts "ECO route: nothing changed, database passed on"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  record "attempt $attempt nets 0 done"
  exit
}

# Held nets
# The detailed router does not take a routed block as it stands. With the
# old wires in place, its first pass over this block reported 1.3 million
# violations and then crashed. So every net that keeps its wire is made
# special for the run, its wire and guides are set aside, and its shapes
# within 5 um of the changes are copied into special wires, which the router
# treats as fixed. Afterwards each net gets its own wire and guides back.
proc change_region { nets } {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set reach [ord::microns_to_dbu 5]
  return [list [expr { [tcl::mathfunc::min {*}$xs] - $reach }] \
    [expr { [tcl::mathfunc::min {*}$ys] - $reach }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $reach }] \
    [expr { [tcl::mathfunc::max {*}$ys] + $reach }]]
}

proc hold_nets { block open } {
  foreach net $open {
    set routed([$net getName]) 1
  }
  lassign [change_region $open] x0 y0 x1 y1
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set copied 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [info exists routed([$net getName])] } {
      continue
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    set wire [$net getWire]
    set swire NULL
    if { $wire != "NULL" } {
      $paths begin $wire
      while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $path_shape] } {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          set box [$shape getBox]
          if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
            continue
          }
          if { $swire == "NULL" } {
            set swire [odb::dbSWire_create $net ROUTED]
          }
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
              [$box yMax] NONE
          }
          incr copied
        }
      }
      $wire detach
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    lappend held [list $net $wire $swire $guides]
  }
  puts "ECO route: [llength $held] nets held, $copied of their shapes kept as obstacles"
  return $held
}

proc release_nets { held } {
  foreach entry $held {
    lassign $entry net wire swire guides
    if { $swire != "NULL" } {
      odb::dbSWire_destroy $swire
    }
    if { $wire != "NULL" } {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $net clearSpecial
  }
}

# Access points that the first route stored make the router crash when it
# writes its own (in dbITerm::setAccessPoint), so they are cleared.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_eco_maze.log -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend arguments -or_seed $::env(OR_SEED)
}
set held [hold_nets $block $open]
set failed [catch { detailed_route {*}$arguments } message]
release_nets $held

# Another attempt
# A second run of the router in one session keeps what it learnt about pin
# access in the first, and then rejects the guides of a net that it held
# there (DRT-0218). A net that has to be routed again therefore loses its
# wire here, and the next attempt routes it in a session of its own.
proc route_again { block nets reason } {
  foreach net $nets {
    puts "ECO route: [$net getName] in $reason, routed again"
  }
  destroy_wires $nets
  write_db $::env(RESULTS_DIR)/$::env(ECO_RETRY)
  record "attempt $::attempt nets [llength $::open] again after $reason"
  utl::error FLW 823 "ECO route: [llength $nets] nets to route again, in attempt [expr { $::attempt + 1 }]"
}

# DRT-1231 (a pin without an access point) can name a net that the ECO did
# not touch, because a new cell moved in beside its pin.
if { $failed } {
  set nets {}
  foreach word [regexp -all -inline {[^\s(){},']+} $message] {
    set net [$block findNet $word]
    if { $net == "NULL" && [$block findITerm $word] != "NULL" } {
      set net [[$block findITerm $word] getNet]
    }
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  if { ![string match "*1231*" $message] || [llength $nets] == 0 } {
    error $message
  }
  route_again $block [lsort -unique $nets] DRT-1231
}

# Nets that the router names in a violation that it could not clear
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations routing violations"
if { $violations > 0 } {
  set channel [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
  set nets {}
  foreach word [regexp -all -inline {net:\S+} [read $channel]] {
    set net [$block findNet [string map {\\ ""} [string range $word 4 end]]]
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  close $channel
  if { [llength $nets] == 0 } {
    utl::error FLW 821 "ECO route: $violations routing violations, see 5_eco_route_drc.rpt"
  }
  route_again $block [lsort -unique $nets] "a routing violation"
}

# Rerouted nets can break antenna rules again. The nets on new diodes are
# routed again.
if { [check_antennas] } {
  foreach inst [$block getInsts] {
    set cells([$inst getName]) 1
  }
  repair_antennas
  set nets {}
  foreach inst [$block getInsts] {
    if { [info exists cells([$inst getName])] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  if { [llength $nets] == 0 } {
    utl::error FLW 824 "ECO route: antenna violations that repair_antennas left alone"
  }
  route_again $block [lsort -unique $nets] "an antenna violation"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

set unrouted [llength [open_nets $block]]
if { $unrouted > 0 } {
  utl::error FLW 822 "ECO route: $unrouted nets are left without wires"
}

# Fill as in the route and final stages
filler_placement $::env(FILL_CELLS)
check_placement
if { $::env(USE_FILL) } {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

record "attempt $attempt nets [llength $open] done"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
