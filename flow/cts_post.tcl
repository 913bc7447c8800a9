# After the tree: macro clock pins on the register trees and the scan chains
# along the leaves. The trees are balanced and setup is repaired in a session
# of the slow corner alone (flow/clock_balance.tcl), because with both corners
# loaded the divided clocks take mixed latencies.

set block [ord::get_db_block]

# Spare flops held from here on
# The tree builder stops on a dont_touch sink (ODB-0370), so they were left
# free until now.
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Leaves of a tree
# A leaf is a net of the tree whose loads include a clock sink rather than
# another tree buffer.
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match "BUF*" [[$inst getMaster] getName]] } {
        # Dummy loads are buffers with a free output
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } else {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Macro clock pins
# A macro clock pin loads as much as a whole leaf, so hung on a leaf it would
# slow every flop there. Each pin that was taken off a root gets a strong
# buffer of its own, so the macro is clocked with the registers beside it.
# The buffer takes its clock two levels above the nearest leaf of that root's
# tree, at that net's driver where the edge is still sharp, and drives the
# long wire to the macro itself. Hung one level above the leaf, it came
# 56 ps after the tree's mean at SS, because of that wire.
set macro_buffer 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root] {
    set place [driver_place $leaf]
    if { $place == {} } {
      continue
    }
    set distance [expr { abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 701 "Clock tree: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set driver {}
  foreach leaf_iterm [$best getITerms] {
    if { [[$leaf_iterm getMTerm] getIoType] == "OUTPUT" } {
      set driver [$leaf_iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  set source $parent
  foreach level {1 2} {
    set source_driver {}
    foreach source_iterm [$source getITerms] {
      if { [[$source_iterm getMTerm] getIoType] == "OUTPUT" } {
        set source_driver [$source_iterm getInst]
      }
    }
    if { $level == 2 || ![string match "BUF*" [[$source_driver getMaster] getName]] } {
      break
    }
    set source [[$source_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
    "macro_clock_buffer_$macro_buffer"]
  set net [odb::dbNet_create $block "macro_clock_$macro_buffer"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$source_driver getLocation]
  $buffer setPlacementStatus PLACED
  incr macro_buffer
  puts [format "Clock tree: %s/%s on a buffer above the leaf %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# Scan chains along the tree's leaves
source [file join [file dirname [info script]] scan_order.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
