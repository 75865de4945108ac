# Sign-off configuration of the venc level

include = "signoff/venc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/venc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/venc/base/6_final.odb"
gds = "build/flow/results/sky130hd/venc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's copy of the SRAM view, with antenna gate area on each input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after placement"

# Crossings of the bitstream FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_bs_out.write_gray*", "u_bs_out.read_gray*"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_bs_out.g_entry*"]
reason = "FIFO words, read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "transport_rst_n"]
reason = "each reset is copied into the other clock domain through a two-flop synchronizer"
