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
sources.VDD = [["M7", 35.524, 33.435], ["M7", 34.228, 33.435], ["M7", 32.932, 33.435], ["M7", 31.636, 33.435], ["M7", 30.340, 33.435], ["M7", 29.044, 33.435], ["M7", 27.748, 33.435], ["M7", 26.452, 33.435], ["M7", 25.156, 33.435], ["M7", 23.860, 33.435], ["M7", 22.564, 33.435], ["M7", 21.268, 33.435], ["M7", 19.972, 33.435], ["M7", 123.652, 33.435], ["M7", 121.492, 33.435], ["M7", 119.332, 33.435], ["M7", 117.172, 33.435], ["M7", 115.012, 33.435], ["M7", 112.852, 33.435], ["M7", 110.692, 33.435], ["M7", 214.372, 33.435], ["M7", 212.212, 33.435], ["M7", 210.052, 33.435], ["M7", 207.892, 33.435], ["M7", 205.732, 33.435], ["M7", 203.572, 33.435], ["M7", 201.412, 33.435], ["M7", 80.452, 78.435], ["M7", 78.292, 78.435], ["M7", 76.132, 78.435], ["M7", 73.972, 78.435], ["M7", 71.812, 78.435], ["M7", 69.652, 78.435], ["M7", 67.492, 78.435], ["M7", 65.332, 78.435], ["M7", 169.012, 78.435], ["M7", 166.852, 78.435], ["M7", 164.692, 78.435], ["M7", 162.532, 78.435], ["M7", 160.372, 78.435], ["M7", 158.212, 78.435], ["M7", 156.052, 78.435], ["M7", 35.524, 123.435], ["M7", 34.228, 123.435], ["M7", 32.932, 123.435], ["M7", 31.636, 123.435], ["M7", 30.340, 123.435], ["M7", 29.044, 123.435], ["M7", 27.748, 123.435], ["M7", 26.452, 123.435], ["M7", 25.156, 123.435], ["M7", 23.860, 123.435], ["M7", 22.564, 123.435], ["M7", 21.268, 123.435], ["M7", 19.972, 123.435], ["M7", 123.652, 123.435], ["M7", 121.492, 123.435], ["M7", 119.332, 123.435], ["M7", 117.172, 123.435], ["M7", 115.012, 123.435], ["M7", 112.852, 123.435], ["M7", 110.692, 123.435], ["M7", 214.372, 123.435], ["M7", 212.212, 123.435], ["M7", 210.052, 123.435], ["M7", 207.892, 123.435], ["M7", 205.732, 123.435], ["M7", 203.572, 123.435], ["M7", 201.412, 123.435]]
sources.VSS = [["M7", 79.372, 33.435], ["M7", 77.212, 33.435], ["M7", 75.052, 33.435], ["M7", 72.892, 33.435], ["M7", 70.732, 33.435], ["M7", 68.572, 33.435], ["M7", 66.412, 33.435], ["M7", 170.092, 33.435], ["M7", 167.932, 33.435], ["M7", 165.772, 33.435], ["M7", 163.612, 33.435], ["M7", 161.452, 33.435], ["M7", 159.292, 33.435], ["M7", 157.132, 33.435], ["M7", 154.972, 33.435], ["M7", 34.876, 78.435], ["M7", 33.580, 78.435], ["M7", 32.284, 78.435], ["M7", 30.988, 78.435], ["M7", 29.692, 78.435], ["M7", 28.396, 78.435], ["M7", 27.100, 78.435], ["M7", 25.804, 78.435], ["M7", 24.508, 78.435], ["M7", 23.212, 78.435], ["M7", 21.916, 78.435], ["M7", 20.620, 78.435], ["M7", 124.732, 78.435], ["M7", 122.572, 78.435], ["M7", 120.412, 78.435], ["M7", 118.252, 78.435], ["M7", 116.092, 78.435], ["M7", 113.932, 78.435], ["M7", 111.772, 78.435], ["M7", 109.612, 78.435], ["M7", 215.452, 78.435], ["M7", 213.292, 78.435], ["M7", 211.132, 78.435], ["M7", 208.972, 78.435], ["M7", 206.812, 78.435], ["M7", 204.652, 78.435], ["M7", 202.492, 78.435], ["M7", 200.332, 78.435], ["M7", 79.372, 123.435], ["M7", 77.212, 123.435], ["M7", 75.052, 123.435], ["M7", 72.892, 123.435], ["M7", 70.732, 123.435], ["M7", 68.572, 123.435], ["M7", 66.412, 123.435], ["M7", 170.092, 123.435], ["M7", 167.932, 123.435], ["M7", 165.772, 123.435], ["M7", 163.612, 123.435], ["M7", 161.452, 123.435], ["M7", 159.292, 123.435], ["M7", 157.132, 123.435], ["M7", 154.972, 123.435]]

# Outputs and inputs that the specification leaves without function
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "no register sets these read-data bits (fields not listed read 0, and ID's upper half is the constant 0x4658), and a response is only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb", "s_wt_tdata[48]", "s_wt_tdata[49]", "s_wt_tdata[50]", "s_wt_tdata[51]", "s_wt_tdata[52]", "s_wt_tdata[53]", "s_wt_tdata[54]", "s_wt_tdata[55]", "s_wt_tdata[56]", "s_wt_tdata[57]", "s_wt_tdata[58]", "s_wt_tdata[59]"]
reason = "write data bits outside every register field and the write strobes are ignored by the specification, and bits 59 to 48 of a weight beat belong to no packet field"

# Hand-off views that are committed: make views builds them again from the
# routed database, and each committed copy must equal the one just built
[[rebuilt]]
committed = "views/fhtx.lef"
built = "build/views/fhtx.lef"

[[rebuilt]]
committed = "views/fhtx_*.lib"
built = "build/views/fhtx_*.lib"

[[rebuilt]]
committed = "views/fhtx_*.sdc"
built = "build/views/fhtx_*.sdc"
