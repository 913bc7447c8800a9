# Detailed route of the nets that the ECO repair left without wires, around
# the routed block as it stands, then antennas, fill and supply connections

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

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

# Wire of every routed net as its decoded items, and the via stacks that
# have no segment between their vias
proc read_wires { block } {
  set decoder [odb::dbWireDecoder]
  set stacks 0
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    $decoder begin $wire
    set items {}
    set previous ""
    while { [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $code == $odb::dbWireDecoder_POINT } {
        lappend items [$decoder getPoint]
      } elseif { $code == $odb::dbWireDecoder_TECH_VIA } {
        lappend items [[$decoder getTechVia] getName]
        if { $previous == $code } {
          incr stacks
        }
      } else {
        lappend items $code
      }
      if { $code != $odb::dbWireDecoder_ITERM && $code != $odb::dbWireDecoder_BTERM } {
        set previous $code
      }
    }
    dict set wires [$net getName] $items
  }
  return [list $stacks $wires]
}

# Extracted database
# The extractor rewrites every wire of the database that it runs on. It
# drops the router's patch rectangles, puts stacked vias straight on one
# another and repeats some pin points as segments of zero length, on which
# the router stops (Error2: bp.y() >= ep.y()). The detailed router's own
# wires have no such via stack, so one is enough to refuse the database.
lassign [read_wires $block] stacks wires_before
if { $stacks > 0 } {
  utl::error FLW 827 "ECO route: $::env(ECO_INPUT) has $stacks via stacks without a segment\
    between them, so it has been through the extractor and cannot be routed incrementally"
}

# Nets that an earlier attempt reported without access points (DRT-1231)
# lose their wires too, as the signoff command's closing help advises
set released {}
if { [info exists ::env(ECO_RELEASE_NETS)] && [file exists $::env(ECO_RELEASE_NETS)] } {
  set channel [open $::env(ECO_RELEASE_NETS)]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s()]+} $line] {
      set word [string trimright $word ".,:"]
      set net [$block findNet $word]
      if { $net == "NULL" } {
        set iterm [$block findITerm $word]
        set net [expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }]
      }
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        puts "ECO route: [$net getName] released"
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
      }
    }
  }
}

set open [open_nets $block]
puts "ECO route: [llength $open] nets without wires, [llength $released] of them released after\
  DRT-1231"
set unguided 0
foreach net $open {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
    puts "ECO route: no guide on [$net getName]"
  }
}
if { $unguided > 0 } {
  utl::error FLW 825 "ECO route: $unguided nets without wires have no global route guides"
}

proc record { lines } {
  set file [open $::env(REPORTS_DIR)/5_eco_route.txt w]
  puts $file [join $lines "\n"]
  close $file
}

# A round that changed no net is not routed. Its input has lost its fillers
# in the repair sessions all the same, so it goes through the fill below.
set violations 0
set rounds 0
set disturbed {}
if { [llength $open] == 0 } {
  puts "ECO route: no net changed, only fill and supply connections"
} else {
  # The route stage's arguments
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_eco_maze.log -verbose 1 -drc_report_iter_step 5]
  if { [info exists ::env(OR_SEED)] } {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments

  set violations [drt::detailed_route_num_drvs]
  puts "ECO route: $violations routing violations"
  if { $violations > 0 } {
    utl::error FLW 821 "ECO route: $violations routing violations, see 5_eco_route_drc.rpt"
  }

  # Antennas as in the route stage: diodes, then the router again in the same
  # session on the nets that they changed
  while { [check_antennas] } {
    if { $rounds == 3 } {
      utl::error FLW 824 "ECO route: antenna violations left after three rounds of repair"
    }
    repair_antennas
    detailed_route {*}$arguments
    set violations [drt::detailed_route_num_drvs]
    if { $violations > 0 } {
      utl::error FLW 826 "ECO route: $violations routing violations after antenna repair"
    }
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

  set unrouted [llength [open_nets $block]]
  if { $unrouted > 0 } {
    utl::error FLW 822 "ECO route: $unrouted nets are left without wires"
  }

  # Nets that kept their wires into the route and left it with other ones.
  # The router may move a neighbour's wire, so these are counted, not refused.
  lassign [read_wires $block] stacks wires_after
  dict for { name items } $wires_before {
    if { $name in $released } {
      continue
    }
    if { ![dict exists $wires_after $name] || [dict get $wires_after $name] != $items } {
      lappend disturbed $name
    }
  }
  puts "ECO route: [llength $disturbed] nets that the repair did not touch have new wires"
  foreach name [lrange $disturbed 0 19] {
    puts "ECO route: wire changed on $name"
  }
}

# Fill as in the route and final stages
filler_placement $::env(FILL_CELLS)
check_placement
if { $::env(USE_FILL) } {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

record [list "nets_rerouted [llength $open]" "nets_released [llength $released]" \
  "nets_disturbed [llength $disturbed]" "violations $violations" "antenna_rounds $rounds" "done"]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
