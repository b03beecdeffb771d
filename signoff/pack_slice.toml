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

# Port budgets, derived from the top's paths (specification, Floorplan and Clock tree
# budget): the broadcast registers, return merge and link registers stand up to about
# 350 um from an outer slice's pins, across an inner slice.
[[timing.port]]
name = ["bc_*", "mrg_*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["snd_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock budget from the slice's clock pin to its sinks (specification, Clock tree
# budget): mean 250 ps, sinks spread over 50 ps at most (225 to 275 ps)
[[goal]]
figure = "clock_latency_ns"
max = 0.25

[[goal]]
figure = "clock_skew_ns"
max = 0.05
