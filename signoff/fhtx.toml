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
