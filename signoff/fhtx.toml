include = "signoff/fhtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/fhtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fhtx/base/6_final.odb"
gds = "build/flow/results/asap7/fhtx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhtx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched by location after placement"

# Port budgets that the specification leaves to the design: the chip's reset
# and stop control get half a core period, and in mode shift every port gets
# 30% of the shift period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_stop_req"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_stop_ack"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Chip supply feed points: a 45 um checkerboard of bump sites over the whole
# die, VDD and VSS interleaved, each 16 um pad feeding the M7 straps of its
# rail under it; sites over the keep-out stay, since M7 continues there.
# Printed by `make power-sources` (flow/power_sources.tcl) from the final
# database.
[power]
sources.VDD = [["M7", 25.768, 33.435], ["M7", 122.968, 33.435], ["M7", 112.168, 33.435], ["M7", 209.368, 33.435], ["M7", 79.768, 78.435], ["M7", 68.968, 78.435], ["M7", 166.168, 78.435], ["M7", 155.368, 78.435], ["M7", 25.768, 123.435], ["M7", 122.968, 123.435], ["M7", 112.168, 123.435], ["M7", 209.368, 123.435]]
sources.VSS = [["M7", 78.680, 33.435], ["M7", 67.880, 33.435], ["M7", 165.080, 33.435], ["M7", 35.480, 78.435], ["M7", 24.680, 78.435], ["M7", 121.880, 78.435], ["M7", 111.080, 78.435], ["M7", 208.280, 78.435], ["M7", 78.680, 123.435], ["M7", 67.880, 123.435], ["M7", 165.080, 123.435]]

# Outputs and inputs that the specification leaves without function
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "no register sets these read-data bits (fields not listed read 0, and ID's upper half is the constant 0x4658), and a response is only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb", "s_wt_tdata[48]", "s_wt_tdata[49]", "s_wt_tdata[50]", "s_wt_tdata[51]", "s_wt_tdata[52]", "s_wt_tdata[53]", "s_wt_tdata[54]", "s_wt_tdata[55]", "s_wt_tdata[56]", "s_wt_tdata[57]", "s_wt_tdata[58]", "s_wt_tdata[59]"]
reason = "write data bits outside every register field and the write strobes are ignored by the specification, and bits 59 to 48 of a weight beat belong to no packet field"
