# Cadair-FHTX, mode shift (ps, fF)

# Shift clock
# The tester drives clk_core with the shift clock as well, with the PLL
# bypassed, so the stop control and the dividers ahead of the test muxes, which
# are on no chain, run in step with the chains. Mode func times them at 1 GHz.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk clk_core}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Mode shift holds test_mode at 1, so every test mux passes scan_clk and the
# SRAM enables are held off
set_case_analysis 1 [get_ports test_mode]
# Mode shift holds scan_en at 1: scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Data inputs of the scan flops
# With scan_en at 1 the mux inside every scan flop passes SI, so no value on D
# reaches a flop while the chains shift, and its D checks are false. The
# flops that stay on no chain keep theirs. The loop proves the premise on the
# netlist: it stops the constraints if the case analysis leaves any scan
# flop's SE pin other than 1.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
foreach pin [get_pins -quiet -of_objects $scan_flops -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
        error "[get_full_name $pin] is not held at 1 in mode shift"
    }
}
if {[llength $scan_flops] > 0} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# Macro inputs
# With test_mode at 1 the wrappers hold every macro's chip enable, or its
# read and write enables, at 0, so no macro takes an input while the chains
# shift, and the checks at its other inputs are false. The loop proves the
# premise on the netlist: it stops the constraints if a macro has no enable
# or one that does not simulate to 0.
set macro_inputs {}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    set enables 0
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {ce_in ren_in wen_in}} {
            if {[sta::pin_sim_logic_value $pin] ne "0"} {
                error "[get_full_name $pin] is not held at 0 in mode shift"
            }
            incr enables
        } elseif {![string match "*clk" $name]} {
            lappend macro_inputs $pin
        }
    }
    if {$enables == 0} {
        error "[get_full_name $macro] has no enable held in mode shift"
    }
}
if {[llength $macro_inputs] > 0} {
    set_false_path -to $macro_inputs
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
# Each delay counts from the mean arrival of scan_clk at its registers, so it
# follows the tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester and the chip's scan routing get 30% of the shift period at each
# end. That leaves a chain's first and last stage 7 ns less uncertainty, far
# more than one flop to the next needs.
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# While the chains shift, the other ports carry at most the neighbours' shift
# data, which no chain takes. They get the scan ports' budget, so that every
# endpoint stays bounded.
set functional_in [get_ports -filter "direction == input" {s_grid_* m_egress_* s_wt_* s_axil_* symbol_strobe rst_n clk_stop_req}]
set functional_out [get_ports -filter "direction == output" {s_grid_* m_egress_* s_wt_* s_axil_* clk_stop_ack}]
set_input_delay {*}$outside -max 3000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 3000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out
