# Synthesis with the flow's own script, plus one step before the netlist is
# written: registers that launch or capture a crossing get back their RTL
# names (xo_, xi_), which the constraints look up. Yosys names a register
# after a module port when the register drives that port directly, so the
# RTL name would otherwise be lost. The RTL names survive to this point as
# kept wires (see synth_keep.tcl).

set ::flow_dir [file dirname [file normalize [info script]]]

proc write_verilog { args } {
  set json $::env(OBJECTS_DIR)/crossing_names.json
  set script $::env(OBJECTS_DIR)/crossing_names.ys
  yosys write_json $json
  exec python3 $::flow_dir/crossing_names.py $json $script
  yosys script $script
  yosys setattr -unset keep w:xo_* w:xi_*
  yosys opt_clean -purge
  yosys write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
