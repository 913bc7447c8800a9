# Estimated against extracted clock arrivals of one routed database, for a
# list of clock wire models (resistance in ohm/um, capacitance in fF/um):
# tree means and latest sinks, and the worst crossing pair of each pair of
# trees, all at SS without derates

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]
unset_timing_derate

proc tree_line { label register_pairs } {
  array set tree [tree_arrivals]
  set line [format "%-22s" $label]
  foreach domain {core div2 div4} {
    lassign $tree($domain) count earliest mean latest
    append line [format "  %s mean %.1f latest %.1f" $domain $mean $latest]
  }
  append line [format "  leads %.1f %.1f" [expr { [lindex $tree(div2) 2] - [lindex $tree(core) 2] }] \
    [expr { [lindex $tree(div4) 2] - [lindex $tree(core) 2] }]]
  puts $line

  set worst [dict create]
  foreach pair [crossing_pairs $register_pairs] {
    lassign $pair launch capture skew
    set key "$launch>$capture"
    if { ![dict exists $worst $key] || abs($skew) > [dict get $worst $key] } {
      dict set worst $key [expr { abs($skew) }]
    }
  }
  set line [format "%-22s" "  pairs"]
  foreach key [lsort [dict keys $worst]] {
    append line [format "  %s %.1f" $key [dict get $worst $key]]
  }
  puts $line
}

set register_pairs [crossing_register_pairs]
foreach model $::env(CLOCK_MODELS) {
  lassign $model resistance capacitance
  set_wire_rc -clock -resistance [expr { $resistance / 1000.0 }] -capacitance $capacitance
  estimate_parasitics -placement
  tree_line "estimate $resistance $capacitance" $register_pairs
}

read_spef $::env(CLOCK_SPEF)
tree_line "extracted" $register_pairs
