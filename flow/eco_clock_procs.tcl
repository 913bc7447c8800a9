# Procedures of the clock trim (flow/eco_clock.tcl, eco_clock_measure.tcl)
# Times are late rising arrivals in ps, read with the derates unset.

source [file join [file dirname [info script]] clock_tree_procs.tcl]

# The delay buffers whose names match a pattern, in the order of their input
# arrival, each as name, delay (input to output) and input arrival
proc delay_chain { pattern } {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match $pattern $name] } {
      continue
    }
    set in [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/Y] arrival_max_rise]
    if { ![string is double -strict $in] || ![string is double -strict $out] || abs($in) > 1e9 } {
      utl::error FLW 843 "Clock trim: $name has no clock arrival in this mode"
    }
    lappend stages [list $name [expr { $out - $in }] $in]
  }
  return [lsort -real -index 2 $stages]
}
