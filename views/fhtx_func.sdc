# Cadair-FHTX, mode func (ps, fF)

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clocks
# Output pin of a test mux, under either hierarchy separator
proc test_mux_output {name} {
    set pins [get_pins -quiet [list u_clocking/$name/u_ao/Y u_clocking.$name.u_ao/Y]]
    if {[llength $pins] != 1} {
        error "no single output pin for the test mux $name"
    }
    return $pins
}

# The dividers run on the root gate's output and reach their trees through the
# test muxes. Each generated clock stands on its mux output, one cell after the
# divider flop, because the tree builder crashes on a clock defined on a
# register's own output.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [test_mux_output u_div2_mux]
# clk_div4 likewise, on the output of its own test mux
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [test_mux_output u_div4_mux]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Mode func holds test_mode at 0, so every test mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Mode func holds scan_en at 0: scan flops take D and the clock gates obey their enables
set_case_analysis 0 [get_ports scan_en]
# scan_clk does not run in mode func, and the test muxes do not pass it
set_case_analysis 0 [get_ports scan_clk]
# scan_in is read only with scan_en at 1, so its level does not matter here
set_case_analysis 0 [get_ports scan_in*]

# Scan inputs of the scan flops
# With scan_en at 0 the mux inside every scan flop passes D, so no value on SI
# reaches a flop in this mode, and its SI checks are false. The loop proves
# the premise on the netlist: it stops the constraints if the case analysis
# leaves any scan flop's SE pin other than 0.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
foreach pin [get_pins -quiet -of_objects $scan_flops -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
        error "[get_full_name $pin] is not held at 0 in mode func"
    }
}
if {[llength $scan_flops] > 0} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM and register file macros have a typical view only, so they get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets
# Each delay counts from the mean arrival of the port's own clock at its
# registers, so it follows the tree once it is built.
source /opt/signoff/sdc.tcl

proc ports_in {patterns} {
    return [get_ports -filter "direction == input" $patterns]
}

proc ports_out {patterns} {
    return [get_ports -filter "direction == output" $patterns]
}

# Clock and control on clk_core
# The chip's reset and stop control arrive from outside in half a core period.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports {rst_n clk_stop_req}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n clk_stop_req}]
set_output_delay {*}$outside -max 500 [get_ports clk_stop_ack]
set_output_delay {*}$outside -min 0 [get_ports clk_stop_ack]

# Scan output on clk_core
# In mode func scan_out only echoes the last flop of its chain and nobody
# samples it. It is timed on clk_core with the control ports' budget.
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Grid stream on clk_div4
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 1800 [ports_in s_grid_*]
set_input_delay {*}$outside -min 0 [ports_in s_grid_*]
set_output_delay {*}$outside -max 1800 [ports_out s_grid_*]
set_output_delay {*}$outside -min 0 [ports_out s_grid_*]

# Egress stream on clk_div4
set_input_delay {*}$outside -max 1600 [ports_in m_egress_*]
set_input_delay {*}$outside -min 0 [ports_in m_egress_*]
set_output_delay {*}$outside -max 1600 [ports_out m_egress_*]
set_output_delay {*}$outside -min 0 [ports_out m_egress_*]

# Weight stream on clk_div2
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 1000 [ports_in s_wt_*]
set_input_delay {*}$outside -min 0 [ports_in s_wt_*]
set_output_delay {*}$outside -max 1000 [ports_out s_wt_*]
set_output_delay {*}$outside -min 0 [ports_out s_wt_*]

# AXI4-Lite on clk_div2
set_input_delay {*}$outside -max 1100 [ports_in s_axil_*]
set_input_delay {*}$outside -min 0 [ports_in s_axil_*]
set_output_delay {*}$outside -max 1100 [ports_out s_axil_*]
set_output_delay {*}$outside -min 0 [ports_out s_axil_*]

# Symbol strobe on clk_div2
set_input_delay {*}$outside -max 900 [get_ports symbol_strobe]
set_input_delay {*}$outside -min 0 [get_ports symbol_strobe]

# Crossings between clk_core and the divided clocks
# Every path between the three clocks stays timed. The registers that launch
# into another clock are named xo_ and the phase-enabled captures xi_, each
# with an assertion of its phase rule beside it.
proc registers_named {prefix clock} {
    set clocked [dict create]
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        dict set clocked [get_full_name $cell] 1
    }
    set found {}
    foreach cell [get_cells -quiet -hierarchical [list ${prefix}* */${prefix}* *.${prefix}*]] {
        if {[dict exists $clocked [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register named $prefix* on $clock"
    }
    return $found
}

set div2_launch [registers_named xo_ clk_div2]
set div4_launch [registers_named xo_ clk_div4]
set core_launch [registers_named xo_ clk_core]
set core_capture [registers_named xi_ clk_core]

# clk_div2 to clk_core: an xi_ register loads only on the core edge that
# coincides with the next clk_div2 edge (its phase-rule assertion), so setup
# gets 2 ns
set_multicycle_path -setup 2 -end -from $div2_launch -to $core_capture
# Hold stays on the launching edge itself, 0 ns
set_multicycle_path -hold 1 -end -from $div2_launch -to $core_capture

# clk_div4 to clk_core: an xi_ register loads only on the phase-0 edge that
# coincides with the next clk_div4 edge (its phase-rule assertion), so setup
# gets 4 ns
set_multicycle_path -setup 4 -end -from $div4_launch -to $core_capture
# Hold stays on the launching edge itself, 0 ns
set_multicycle_path -hold 3 -end -from $div4_launch -to $core_capture

# clk_core to clk_div2: an xo_ register toward clk_div2 changes only on
# phase-1 and phase-3 edges (its phase-rule assertion), 1 ns before the next
# clk_div2 edge, which is the default setup. Hold moves to the clk_div2 edge
# 1 ns before the change, so neither side needs hold buffers.
set_multicycle_path -hold 1 -start -from $core_launch -to [get_clocks clk_div2]

# clk_core to clk_div4: an xo_ register toward clk_div4 changes only on
# phase-2 edges (its phase-rule assertion), 2 ns before the next clk_div4 edge
set_multicycle_path -setup 2 -start -from $core_launch -to [get_clocks clk_div4]
# Hold moves to the clk_div4 edge 2 ns before the change
set_multicycle_path -hold 3 -start -from $core_launch -to [get_clocks clk_div4]

# Reset flag to the handshake outputs, and to the sidebands that their VALID
# gates
set port_hold [registers_named port_hold clk_core]
set div4_handshakes [ports_out {s_grid_tready m_egress_tvalid m_egress_tlast m_egress_tuser*}]
set div2_handshakes [ports_out {s_wt_tready s_axil_*ready s_axil_*valid s_axil_bresp* s_axil_rresp*}]

# The core flag that holds every VALID and READY low rises on the edge that
# samples rst_n low, while the neighbours, which share rst_n, are in reset
# too, so that edge carries no transfer. It falls only on the release phase-0
# edge (a_core_reset_phase in the reset sequencer), so setup gets a whole
# clk_div4 period
set_multicycle_path -setup 4 -start -from $port_hold -to $div4_handshakes
# Hold on the clk_div4 edge that coincides with the change, 0 ns
set_multicycle_path -hold 3 -start -from $port_hold -to $div4_handshakes
# The same flag toward the clk_div2 handshakes, one clk_div2 period of setup
set_multicycle_path -setup 2 -start -from $port_hold -to $div2_handshakes
# Hold on the clk_div2 edge that coincides with the change, 0 ns
set_multicycle_path -hold 1 -start -from $port_hold -to $div2_handshakes

# Symbol strobe into the ungated stop capture
set stop_strobe [registers_named xi_stop_strobe clk_core]

# The flop on the ungated clock that catches a strobe during a stop loads only
# on the core edge that coincides with the next clk_div2 edge
# (a_stop_strobe_enable in the clocking unit), as an xi_ capture does
set_multicycle_path -setup 2 -end -from [get_ports symbol_strobe] -to $stop_strobe
# Hold stays on the launching edge itself, 0 ns
set_multicycle_path -hold 1 -end -from [get_ports symbol_strobe] -to $stop_strobe
