# Pack slice partition: sign-off configuration
include = "signoff/pack_slice.limits.toml"
design = "designs/pack_slice.json"

[files]
synth = "build/pack_slice/results/1_2_yosys.v"
odb = "build/pack_slice/results/6_final.odb"
gds = "build/pack_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pack_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pack_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# used by the rest of the design around the slice in the top's testbench
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]
