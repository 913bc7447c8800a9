# Copy of a database with one plain flop of the clock stop control moved from
# the root clock onto the leaf net of a clk_div2 register, and two spare flops
# moved from their leaf nets onto the clk_core root net and its first trunk
# net, for the floorplan check's fault run on a database with its tree built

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

# Spare flops onto the root net and onto the first trunk net of clk_core
set spares {}
foreach inst [$block getInsts] {
  if { [string match "spare_*_dff_core_*" [$inst getName]] } {
    lappend spares $inst
  }
}
set root [[$block findITerm u_clocking/u_core_mux/u_ao/Y] getNet]
set trunk [$block findNet clknet_0_clk]
if { [llength $spares] < 2 || $trunk == "NULL" } {
  error "no two spare flops of clk_core, or no net clknet_0_clk, in the database"
}
foreach spare [lrange $spares 0 1] net [list $root $trunk] {
  $spare setDoNotTouch 0
  set pin [$spare findITerm CLK]
  $pin disconnect
  $pin connect $net
  $spare setDoNotTouch 1
  puts "Moved [$spare getName]/CLK onto [$net getName]"
}
write_db $::env(FAULT_ODB)
