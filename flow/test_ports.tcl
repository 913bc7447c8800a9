# Test ports
#
# Mode func holds scan_en and test_mode by case analysis, so the port
# buffering and the design repair of the flow leave both nets alone, and
# scan_en would drive every scan flop straight from the pin. Both switch on
# the tester, so each gets an input buffer here, and the case analysis is
# lifted for the rest of this session so that repair builds their buffer
# trees. No constraint names them as a path, so nothing else changes.

foreach name {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${name}_input -net_name ${name}_buffered
  unset_case_analysis [get_ports $name]
  puts "Test ports: $name buffered and free for repair"
}
