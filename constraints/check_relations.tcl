# Setup and hold relations of the mode func crossings, against the specification's crossing rules
#
#   sta -no_init -exit constraints/check_relations.tcl
#
# Run from the project's root. NETLIST and SDC may name another synthesized
# netlist or constraint file. Exits 1 on a mismatch.

# Crossing rules (Clocks, Crossings): launch clock, capture clock, start and end
# kind, then the setup and hold relation in ns. The last two rows are plain
# synchronous paths, and the three below them the reset flag and the ungated
# strobe capture.
set plan {
    {clk_div2 clk_core register register} {2 0}
    {clk_div4 clk_core register register} {4 0}
    {clk_core clk_div2 register register} {1 -1}
    {clk_core clk_div4 register register} {2 -2}
    {clk_div2 clk_div4 register register} {2 0}
    {clk_div4 clk_div2 register register} {2 0}
    {clk_core clk_div2 register port} {2 0}
    {clk_core clk_div4 register port} {4 0}
    {clk_div2 clk_core port register} {2 0}
}

set netlist build/flow/results/asap7/fhtx/base/1_2_yosys.v
set sdc constraints/fhtx_func.sdc
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}

# Libraries at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $netlist
link_design fhtx

# Every multicycle path of the SDC is kept, with its objects, as it is read
set exceptions {}
proc keep_exception {command op} {
    set from [lindex $command [expr {[lsearch -exact $command -from] + 1}]]
    set to [lindex $command [expr {[lsearch -exact $command -to] + 1}]]
    if {[lsearch -exact $::exceptions [list $from $to]] < 0} {
        lappend ::exceptions [list $from $to]
    }
}
trace add execution set_multicycle_path enter keep_exception
read_sdc $sdc

# The plain paths between the divided clocks are sampled as well
lappend exceptions [list [get_clocks clk_div2] [get_clocks clk_div4]]
lappend exceptions [list [get_clocks clk_div4] [get_clocks clk_div2]]

# A clock stands for its registers
proc kind {objects} {
    return [expr {[sta::object_type [lindex $objects 0]] eq "Port" ? "port" : "register"}]
}

# Launch and capture edge of the worst path, in ps, with its ends
proc edges {from to side} {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $side -format full
    set text [sta::redirect_string_end]
    set found [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
    if {[llength $found] < 6} {
        return {}
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    return [list [lindex $found 2] [lindex $found 1] [lindex $found 5] [lindex $found 4] $start $end]
}

set failed 0
set seen {}
puts [format "%-10s %-10s %-18s %8s %8s  %s" launch capture ends setup_ns hold_ns sample]
foreach exception $exceptions {
    lassign $exception from to
    set setup [edges $from $to max]
    set hold [edges $from $to min]
    if {![llength $setup] || ![llength $hold]} {
        puts "FAIL no path for an exception from [get_full_name [lindex $from 0]]"
        set failed 1
        continue
    }
    lassign $setup launch launch_ps capture capture_ps start end
    set setup_ns [expr {($capture_ps - $launch_ps) / 1000.0}]
    set hold_ns [expr {([lindex $hold 3] - [lindex $hold 1]) / 1000.0}]
    set key [list $launch $capture [kind $from] [kind $to]]
    set ends "[lindex $key 2]->[lindex $key 3]"
    puts [format "%-10s %-10s %-18s %8.3f %8.3f  %s -> %s" $launch $capture $ends $setup_ns $hold_ns $start $end]
    if {![dict exists $plan $key]} {
        puts "FAIL no row of the crossing table for $key"
        set failed 1
        continue
    }
    lassign [dict get $plan $key] setup_plan hold_plan
    if {abs($setup_ns - $setup_plan) > 0.0005 || abs($hold_ns - $hold_plan) > 0.0005} {
        puts "FAIL $key: the table gives setup $setup_plan ns and hold $hold_plan ns"
        set failed 1
    }
    lappend seen $key
}

dict for {key relation} $plan {
    if {[lsearch -exact $seen $key] < 0} {
        puts "FAIL no exception covers $key"
        set failed 1
    }
}

if {$failed} {
    puts "RELATIONS FAIL"
    exit 1
}
puts "RELATIONS PASS"
