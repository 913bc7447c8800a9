# Copy of a database with one plain flop of the clock stop control moved from
# the root clock onto the leaf net of a clk_div2 register, for the floorplan
# check's fault run on a database with its clock tree built

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_clocking/stop_state\[0\]$_SDFFE_PN0P_}]
set register [$block findInst {u_regfile/err_sat_count\[7\]$_SDFF_PP0_}]
if { $flop == "NULL" || $register == "NULL" } {
  error "the fault's flop or its clk_div2 register is not in the database"
}
set pin [$flop findITerm CLK]
set leaf [[$register findITerm CLK] getNet]
$pin disconnect
$pin connect $leaf
puts "Moved [$flop getName]/CLK onto [$leaf getName]"
write_db $::env(FAULT_ODB)
