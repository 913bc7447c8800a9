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
