# Copy of a database with one plain flop of the clock stop control moved from
# the root clock onto the leaf net of a clk_div2 register, and one spare flop
# moved from its leaf net onto the clk_core root net, for the floorplan check's
# fault run on a database with its clock tree built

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

# Spare flop onto the root net
set spare {}
foreach inst [$block getInsts] {
  if { [string match "spare_*_dff_core_*" [$inst getName]] } {
    set spare $inst
    break
  }
}
if { $spare == {} } {
  error "no spare flop of clk_core in the database"
}
set root [[$block findITerm u_clocking/u_core_mux/u_ao/Y] getNet]
$spare setDoNotTouch 0
set pin [$spare findITerm CLK]
$pin disconnect
$pin connect $root
$spare setDoNotTouch 1
puts "Moved [$spare getName]/CLK onto [$root getName]"
write_db $::env(FAULT_ODB)
