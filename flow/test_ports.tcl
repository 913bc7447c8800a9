# Test ports
#
# Mode func holds the test ports by case analysis, so the port buffering and
# the design repair of the flow leave their nets alone, and scan_en would
# drive every scan flop straight from the pin. Each test input gets an input
# buffer here. The case analysis on scan_en and test_mode is lifted for the
# rest of this session so that repair builds their buffer trees. No
# constraint names them as a path, so nothing else changes.

foreach name {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${name}_input -net_name ${name}_buffered
  unset_case_analysis [get_ports $name]
  puts "Test ports: $name buffered and free for repair"
}

# Shift clock and chain inputs
set count 0
for { set chain 0 } { [[ord::get_db_block] findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_in_input_$chain -net_name scan_in_buffered_$chain
  incr count
}

# The shift clock's buffer goes beside the test muxes at the clock pin, so
# that its wire to them stays short.
set block [ord::get_db_block]
set net [[$block findBTerm scan_clk] getNet]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] \
  -buffer_name scan_clk_input -net_name scan_clk_buffered]
set mux [$block findInst u_clocking/u_core_mux/u_ao]
[sta::sta_to_db_inst $buffer] setLocation {*}[$mux getLocation]
puts "Test ports: scan_clk and $count scan_in ports buffered"
