# Clock arrivals in mode shift on the extracted routed database, at SS
#
# The clock trim of the ECO (flow/eco_clock.tcl) runs in a session of mode
# func. It reads from here where each tree's sinks lie in mode shift, and
# what each delay buffer on a scan_clk branch of a test mux takes, both at SS
# without the OCV derates, as the clock tree check measures them.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
unset_timing_derate
source [file join [file dirname [info script]] scan_chain.tcl]
source [file join [file dirname [info script]] eco_clock_procs.tcl]

set lines {}
foreach { domain figures } [tree_arrivals] {
  lappend lines [format "tree %s %d %.2f %.2f %.2f" $domain {*}$figures]
}
foreach mux {u_core_mux u_div2_mux u_div4_mux} {
  foreach stage [delay_chain "u_clocking/$mux/${mux}_shift_delay*"] {
    lappend lines [format "branch %s %s %.2f %.2f" $mux {*}$stage]
  }
}
set file [open $::env(REPORTS_DIR)/5_eco_clock_shift.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
