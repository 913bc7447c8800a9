# Ahead of the tree: root cells, macro clock pins and the nets to build

set block [ord::get_db_block]
set db [ord::get_db]

# Divider flops and their output inverters
# The divided heads carry the divider on top of the root gate and the test
# mux, so the flop is the SLVT one that the insertion budget counts. Synthesis
# puts an inverter after its QN, which then drives the mux and the divider
# logic. It is sized up so that it adds one fast stage, not a slow one.
foreach mux {u_div2_mux u_div4_mux} {
  set divided [[$block findITerm u_clocking/$mux/u_ao/B1] getNet]
  foreach iterm [$divided getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set inverter [$iterm getInst]
    }
  }
  if { ![string match "INV*" [[$inverter getMaster] getName]] } {
    utl::error FLW 702 "Clock tree: [$divided getName] is driven by [[$inverter getMaster] getName]"
  }
  $inverter swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
  set inverter_of($mux) $inverter
  foreach iterm [[[$inverter findITerm A] getNet] getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set flop [$iterm getInst]
    }
  }
  set fast [regsub {_ASAP7_75t_[A-Z]+$} [[$flop getMaster] getName] _ASAP7_75t_SL]
  $flop swapMaster [$db findMaster $fast]
  set divider_of($mux) $flop
  puts "Clock tree: divider [$flop getName] is $fast, its inverter [$inverter getName] INVx3"
}

# Root cluster
# The placer leaves the unit's cells anywhere in its strip by the pin, and
# every wire between the root cells then adds to the head of a tree. The
# root gate, the test muxes, the dividers and their inverters are put side by
# side at the pin, in two rows, and legalized.
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set row_height [expr { round(0.27 * $dbu) }]
set cluster_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - 2 * $dbu }]
set cluster_y [expr { [[$block getCoreArea] yMin] + 2 * $row_height }]
set first_row [list [$block findInst u_clocking/u_core_mux/u_ao] [$block findInst u_clocking/u_root_gate/u_icg]]
set second_row [list [$block findInst u_clocking/u_core_mux/u_inv]]
foreach {mux row} {u_div2_mux first_row u_div4_mux second_row} {
  lappend $row $divider_of($mux) $inverter_of($mux) [$block findInst u_clocking/$mux/u_ao] \
    [$block findInst u_clocking/$mux/u_inv]
}
foreach row [list $first_row $second_row] {
  set x $cluster_x
  foreach inst $row {
    $inst setLocation $x $cluster_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster_y $row_height
}
detailed_placement

# Macro clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# before the flops that talk to them. Every macro pin on a tree root is
# disconnected here, and the post-tree script hangs it on the nearest leaf of
# the register tree of the same clock.
set ::macro_clock_pins {}
set roots {}
foreach mux {u_core_mux u_div2_mux u_div4_mux} {
  set root [[$block findITerm u_clocking/$mux/u_ao/Y] getNet]
  lappend roots [$root getName]
  foreach iterm [$root getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend ::macro_clock_pins [list $iterm $root]
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  $iterm disconnect
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$root getName]"
}

# Divided root drivers
# A divided tree's first buffer stands at the middle of its sinks, far north
# of the mux, and at SS the mux took 75 ps to drive that wire against 43 ps
# for the core mux. Each divided mux gets a strong buffer beside it, which
# drives the wire instead and becomes the root of its tree.
set roots [lreplace $roots 1 2]
foreach mux {u_div2_mux u_div4_mux} {
  set mux_output [$block findITerm u_clocking/$mux/u_ao/Y]
  set root [$mux_output getNet]
  set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] u_clocking/${mux}_driver]
  set driven [odb::dbNet_create $block [$root getName]_driven]
  $driven setSigType CLOCK
  foreach iterm [$root getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$driver findITerm A] connect $root
  [$driver findITerm Y] connect $driven
  $driver setLocation {*}[[$mux_output getInst] getLocation]
  $driver setPlacementStatus PLACED
  lappend roots [$driven getName]
  puts "Clock tree: [$driver getName] drives [$driven getName]"
}
detailed_placement

# Nets to build
# Only the three roots after the test muxes get a tree. Left to itself, the
# builder also buffers the clock pin's net and the gated net ahead of the
# muxes, and it delays the dividers by a chain as long as the core tree,
# because it takes the core mux for a macro with that insertion delay. The
# head stays as placed beside the pin, and the ungated flops are balanced
# after the tree.
set ::env(CTS_ARGS) [list -clk_nets $roots -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clustering_unbalance_ratio $::env(CTS_CLUSTERING_UNBALANCE)]
