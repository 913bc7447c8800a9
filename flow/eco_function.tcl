# Functional ECO on the routed database: the patch from flow/eco_patch.py,
# legalization of the new cells alone and the incremental global route

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getLocation]
}
global_route -start_incremental

# Patch
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 901 "ECO function: no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 902 "ECO function: no net $name"
  }
  return $net
}

set created {}
set touched {}
set removed 0
set channel [open $::env(ECO_PATCH)]
while { [gets $channel line] >= 0 } {
  set fields [lrange $line 1 end]
  switch [lindex $line 0] {
    N {
      odb::dbNet_create $block [lindex $fields 0]
    }
    C {
      lassign $fields name master_name x y
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 903 "ECO function: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend created $inst
      set new($name) 1
    }
    W {
      lassign $fields name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
    }
    U {
      lassign $fields name pin
      [[find_inst $name] findITerm $pin] disconnect
    }
    R {
      odb::dbInst_destroy [find_inst [lindex $fields 0]]
      incr removed
    }
    T {
      lappend touched [lindex $fields 0]
    }
    default {
      utl::error FLW 904 "ECO function: unread patch line: $line"
    }
  }
}
close $channel
global_connect

# Legalization
# Every start cell is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if { ![info exists new([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists start($name)] && $start($name) != [$inst getLocation] } {
    incr moved
    puts "ECO function: start cell $name moved"
  }
}

# Nets that the patch or the legalization touched lose their wires
set rerouted 0
set touched [lsort -unique $touched]
foreach name $touched {
  set done($name) 1
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && ![info exists done([$net getName])] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      set done([$net getName]) 1
      incr rerouted
    }
  }
}
global_route -end_incremental

set report [open $::env(REPORTS_DIR)/5_0_function.txt w]
puts $report "cells_added [llength $created]"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "nets_rerouted $rerouted"
close $report
puts "ECO function: [llength $created] cells added, $removed removed, $moved start cells moved,\
  $rerouted nets to route"
if { $moved > 0 } {
  utl::error FLW 905 "ECO function: $moved start cells moved in the legalization"
}

write_db $::env(RESULTS_DIR)/5_0_function.odb
