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

# The SRAM view asks for 0.04 ns of input slew on its address and write-mask pins, which no sky130hd
# cell drives at the slow corner over the distances here; these pins are held to the SDC's 1.5 ns.
[[timing.macro_pin]]
name = ["*u_ram/addr0*", "*u_ram/wmask0*", "*u_ram/addr1*"]
reason = "the SRAM view's 0.04 ns input slew limit is met by no sky130hd driver; the SDC's max transition holds these pins"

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

# Shift mode holds test_mode at 1, so each reset port passes reset_sync's bypass and clears every flop
# of its domain directly (the engine's reset description for test); this entry takes those paths first
# in that mode. The tester drives the reset ports as static signals, changed only between shift and
# capture sequences.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "transport_rst_n"]
reason = "test mode: reset ports drive the flops of their own domain directly past the synchronizers, as static tester inputs"

# Resets: each input is asserted asynchronously and released through the two-flop reset synchronizer of
# its own domain; the released reset of each domain is then copied into the other domain through a
# two-flop synchronizer on the flops' data input, reset by that domain's own reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage*"]
reason = "asynchronous reset input, released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["transport_rst_n"]
to = ["u_transport_reset_sync.stage*"]
reason = "asynchronous reset input, released through the transport_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_transport_reset_sync.stage[1]"]
to = ["u_bs_out.u_core_reset_copy.chain*", "u_bs_out.u_transport_reset_copy.chain*"]
reason = "each domain's released reset is copied into the other domain through a two-flop synchronizer, so that the FIFO pointers there are cleared on their own clock"
