# Barasat-JPE top level: sign-off configuration
include = "signoff/barasat_jpe.limits.toml"
design = "designs/barasat_jpe.json"

[files]
synth = "build/barasat_jpe/results/1_2_yosys.v"
odb = "build/barasat_jpe/results/6_final.odb"
gds = "build/barasat_jpe/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barasat_jpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barasat_jpe.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# inside each pack_slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "pack_slice"
lef = "build/pack_slice/results/views/pack_slice.lef"
gds = "build/pack_slice/results/6_final.gds"
lib = { slow = "build/pack_slice/results/views/pack_slice_slow.lib", typical = "build/pack_slice/results/views/pack_slice_typical.lib", fast = "build/pack_slice/results/views/pack_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req_level", "u_csr_regs.ack_level", "u_csr_regs.irq_level"]
reason = "four-phase register handshake levels and the interrupt level, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "raw resets into reset_sync of their own domain"
