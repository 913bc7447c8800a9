# Plain flops become scan flops with their scan enable on scan_en. Scan inputs
# are tied low until the chains are stitched after placement.
#
# This runs on the synthesized database in a session of its own, before the
# floorplan reads the constraints. In a session that holds the constraints,
# every exception that names a replaced flop would lose it and then apply to
# all paths.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
set clk_port_net [[$block findBTerm clk_core] getNet]

# Flops on the ungated clock and on the root gate's output keep their plain
# cells. Those are the stop control and the dividers, whose clock pins are
# part of the clock structure that scan bypasses.
set kept_clock_nets [list $clk_port_net]
foreach iterm [$clk_port_net getITerms] {
  set inst [$iterm getInst]
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend kept_clock_nets [[$inst findITerm GCLK] getNet]
  }
}

# One tie cell for every scan input. The floorplan's tie repair later gives
# each load a copy of its own beside it.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie_inst findITerm $tie_port] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    continue
  }
  if { [lsearch -exact $kept_clock_nets [[$inst findITerm CLK] getNet]] >= 0 } {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan replace: $swapped flops swapped, $kept left on the root clock"
write_db $::env(SCAN_ODB)
