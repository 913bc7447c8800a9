# Detailed route of the nets that an ECO left without wires, around the
# routed block as it stands, then antennas, fill and supply connections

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

# Nets that an earlier attempt reported without access points (DRT-1231)
# lose their wires too, as the closing help of the signoff command advises
set released 0
if { [info exists ::env(ECO_RELEASE_NETS)] && [file exists $::env(ECO_RELEASE_NETS)] } {
  set channel [open $::env(ECO_RELEASE_NETS)]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if { [string match "#*" $line] } {
      continue
    }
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
        incr released
      }
    }
  }
}

set open [open_nets $block]
puts "ECO route: [llength $open] nets without wires, $released of them released after DRT-1231"
set unguided 0
foreach net $open {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
    puts "ECO route: no guide on [$net getName]"
  }
}
if { $unguided > 0 } {
  utl::error FLW 911 "ECO route: $unguided nets without wires have no global route guides"
}

remove_fillers
set rounds 0
if { [llength $open] == 0 } {
  puts "ECO route: nothing to route"
} else {

# The route stage's arguments
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_function_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_eco_function_maze.log -verbose 1 -drc_report_iter_step 5]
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
  utl::error FLW 912 "ECO route: $violations routing violations, see 5_eco_function_route_drc.rpt"
}

# Antennas as in the route stage
while { [check_antennas] } {
  if { $rounds == 3 } {
    utl::error FLW 913 "ECO route: antenna violations left after three rounds of repair"
  }
  repair_antennas
  detailed_route {*}$arguments
  if { [drt::detailed_route_num_drvs] > 0 } {
    utl::error FLW 914 "ECO route: routing violations after antenna repair"
  }
  incr rounds
}

}

set unrouted [llength [open_nets $block]]
if { $unrouted > 0 } {
  utl::error FLW 915 "ECO route: $unrouted nets are left without wires"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set report [open $::env(REPORTS_DIR)/$::env(ECO_ROUTE_REPORT) w]
puts $report "nets_routed [llength $open]"
puts $report "nets_released $released"
puts $report "antenna_rounds $rounds"
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
