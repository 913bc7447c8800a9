# Scan chains ordered along the clock tree's leaves
#
# A shift path between two leaves sees their skew, and hold repair then pads
# it with buffers. Each chain keeps its flops but visits them leaf by leaf:
# from the scan_in port it walks to the nearest flop of the nearest unvisited
# leaf, takes the whole leaf by nearest neighbour, and goes on from there.

source [file join [file dirname [info script]] scan_chain.tcl]
set block [ord::get_db_block]

set chains {}
set chain_domains {}
set ::chain_buffers {}
set wire_before 0.0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set members [traced_chain $chain]
  set here [port_place [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $members {
    set wire_before [expr { $wire_before + [place_distance $here [$inst getLocation]] }]
    set here [$inst getLocation]
  }
  set wire_before [expr { $wire_before + [place_distance $here \
    [port_place [$block findBTerm "scan_out\[$chain\]"]]] }]

  # Flops by leaf net
  array unset leaf_flops
  foreach inst $members {
    lappend leaf_flops([[[$inst findITerm CLK] getNet] getName]) $inst
  }

  set here [port_place [$block findBTerm "scan_in\[$chain\]"]]
  set order {}
  while { [array size leaf_flops] > 0 } {
    set best {}
    set best_distance {}
    foreach name [array names leaf_flops] {
      foreach inst $leaf_flops($name) {
        set distance [place_distance $here [$inst getLocation]]
        if { $best_distance == {} || $distance < $best_distance } {
          set best $name
          set best_distance $distance
        }
      }
    }
    set rest $leaf_flops($best)
    unset leaf_flops($best)
    while { [llength $rest] > 0 } {
      set nearest 0
      set nearest_distance {}
      set index 0
      foreach inst $rest {
        set distance [place_distance $here [$inst getLocation]]
        if { $nearest_distance == {} || $distance < $nearest_distance } {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $nearest]
      set rest [lreplace $rest $nearest $nearest]
      lappend order $inst
      set here [$inst getLocation]
    }
  }
  set order [chain_end_legal $order]
  lappend chains $order
  lappend chain_domains [clock_domain [lindex $order 0]]

  # The port buffer follows the chain's new last flop
  set buffer [$block findInst "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
}

set wire [connect_chains $chains $chain_domains]
set removed [remove_unloaded_buffers [lsort -unique $::chain_buffers]]
puts [format "Scan order: %d chains along the tree's leaves, chain wire %.0f um, %.0f um before, %d chain buffers removed" \
  [llength $chains] $wire [expr { $wire_before / [$block getDbUnitsPerMicron] }] $removed]
