include = "signoff/fhtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/fhtx/base/1_synth.v"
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
