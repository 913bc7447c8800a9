# Router's own rule check of the 2.1 patch nets on the routed database
# The scratch session of the route sees held wires as special shapes, and the
# router keeps no corner spacing to those, so the check runs on the routed
# database, where every held net is a plain net again.

read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

# Window around the cells that the patch nets join
set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
set xs {}
set ys {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set window [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
  [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
puts "ECO spare check: window $window"

if { [$block getGCellGrid] == "NULL" } {
  odb::dbGCellGrid_create $block
}
drt::check_drc -box $window -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_spare
puts "ECO spare check: [[$block findMarkerCategory eco_spare] getMarkerCount] markers in the window"

# Markers on a patch net
set channel [open $::env(ECO_CHECK_REPORT)]
set text [read $channel]
close $channel
set found {}
foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set nets {}
  foreach source $sources {
    if { [string match "net:*" $source] } {
      lappend nets [string map {\\ ""} [string range $source 4 end]]
    }
  }
  foreach net $nets {
    if { [lsearch -exact $names $net] >= 0 } {
      lappend found "$layer $x1 $y1 $x2 $y2 $kind: [join $nets { and }]"
      break
    }
  }
}
set channel [open $::env(ECO_CHECK_FOUND) w]
foreach line $found {
  puts $channel $line
}
close $channel
puts "ECO spare check: [llength $found] markers on the patch nets"
foreach line $found {
  puts "ECO spare check: $line"
}
