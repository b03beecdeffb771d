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

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.req_we", "u_csr_port.req_wdata", "u_csr_port.req_addr"]
to = ["u_csr_regs.access_we", "u_csr_regs.access_wdata", "u_csr_regs.access_addr"]
reason = "register request held by the port while req_level is high, taken on the core side after req_level's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.rsp_rdata", "u_csr_regs.rsp_err"]
to = ["u_csr_port.csr_rdata", "u_csr_port.csr_err"]
reason = "register response held by the core side while ack_level is high, taken by the port after ack_level's synchroniser"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "each top chain enters slice s chain k at scan_in[2s+k] (specification, Scan); scan_en is 0 in the func mode, so the slices' scan inputs reach only scan-flop inputs that the mode does not select"

[[allow]]
what = "constant_output"
names = ["snd0_dest[3]", "snd0_dest[4]", "snd1_dest[3]", "snd1_dest[4]", "snd2_dest[3]", "snd2_dest[4]", "snd3_dest[3]", "snd3_dest[4]"]
reason = "the two high bits of a link's destination are its slice index, fixed per link"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers are at most 16 bits wide, so write data bits 31 to 16 are not read"
