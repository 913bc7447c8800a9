# Detailed route of the block after the ECO repair, then fill and supply
# connections

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

proc record { line } {
  set file [open $::env(REPORTS_DIR)/5_eco_route.txt w]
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

set open [open_nets $block]
puts "ECO route: [llength $open] nets without wires"
if { [llength $open] == 0 } {
  puts "ECO route: nothing changed, database passed on"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  record "nets 0 done"
  exit
}

# Full detailed route on the kept guides
# The detailed router does not take a routed block as it stands: with the
# old wires in place, its first pass over the block reported 1.3 million
# violations and then crashed, and holding the other nets as special wiring
# left thousands of spacing and enclosure faults outside the rerouted nets.
# So every signal and clock net loses its wire and keeps its global route
# guides, the changed nets carry the guides of the incremental global route,
# and the router draws the whole block again, as in the route stage.
set unguided {}
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 825 "ECO route: [llength $unguided] nets have no global route guides,\
    first [lindex $unguided 0]"
}
puts "ECO route: $destroyed wires destroyed, [llength $open] nets changed by the repair"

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
set rounds 0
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

# Fill as in the route and final stages
filler_placement $::env(FILL_CELLS)
check_placement
if { $::env(USE_FILL) } {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

record "nets [llength $open] wires $destroyed antenna_rounds $rounds done"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
