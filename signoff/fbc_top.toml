# fbc_top sign-off configuration
include = ["signoff/fbc_top.limits.toml", "signoff/fbc_top.bumps.toml"]
design = "designs/fbc_top.json"

[vars]
slice_views = "build/fbc_slice/views"
slow_view = "SS"
typical_view = "TT"
fast_view = "FF"
slice_derate = "constraints/fbc_top/slice_routed.sdc"

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/7_final.odb"
gds = "build/fbc_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top/func.sdc", "$slice_derate"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top/shift.sdc", "$slice_derate"]

# Hardened slice, placed eight times
# The routed slice's views, one timing model a corner. CI's early run points
# these at the placed slice's slow-corner estimate (-D slice_views=... and
# the corner names), since CI does not route the slice, and takes the
# estimate's 10% slice derate (-D slice_derate=...).
[[macro]]
name = "fbc_slice"
lef = "$slice_views/fbc_slice.lef"
gds = "build/fbc_slice/7_final.gds"
lib = { slow = "$slice_views/fbc_slice_$slow_view.lib", typical = "$slice_views/fbc_slice_$typical_view.lib", fast = "$slice_views/fbc_slice_$fast_view.lib" }

# SRAMs inside the slices
# The kit's typical view, and SS and FF views scaled from it (make sram-views)
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
lib = { slow = "build/sram_views/fakeram7_64x256_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "build/sram_views/fakeram7_64x256_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
lib = { slow = "build/sram_views/fakeram_256x128_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128_FF.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
lib = { slow = "build/sram_views/fakeram7_64x28_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", fast = "build/sram_views/fakeram7_64x28_FF.lib" }

# Ports outside the locked prefixes
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Shift mode, where no port carries functional data
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the AXI4-Lite reset pin is asynchronous and enters two-flop synchronizers of its own, one on cfg_clk and one on clk"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after placement"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi0_awaddr[0]", "axi0_awaddr[1]", "axi0_awaddr[2]", "axi0_awaddr[3]", "axi0_awaddr[4]", "axi0_awaddr[5]",
  "axi1_awaddr[0]", "axi1_awaddr[1]", "axi1_awaddr[2]", "axi1_awaddr[3]", "axi1_awaddr[4]", "axi1_awaddr[5]"]
reason = "every write is one 64-byte chunk at a multiple of 64, so address bits 5:0 are 0"

[[allow]]
what = "constant_output"
names = ["axi0_awlen", "axi0_awsize", "axi0_awburst", "axi1_awlen", "axi1_awsize", "axi1_awburst"]
reason = "every burst is two beats of 32 bytes, INCR (awlen 1, awsize 5, awburst 1)"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["tile0_addr[0]", "tile0_addr[1]", "tile0_addr[2]", "tile0_addr[3]", "tile0_addr[4]", "tile0_addr[5]", "tile0_addr[6]", "tile0_addr[7]", "tile0_addr[8]", "tile0_addr[9]",
  "tile1_addr[0]", "tile1_addr[1]", "tile1_addr[2]", "tile1_addr[3]", "tile1_addr[4]", "tile1_addr[5]", "tile1_addr[6]", "tile1_addr[7]", "tile1_addr[8]", "tile1_addr[9]",
  "hdr_req_addr[0]", "hdr_req_addr[1]", "hdr_req_addr[2]", "hdr_req_addr[3]", "hdr_req_addr[4]", "hdr_req_addr[5]", "hdr_req_addr[6]", "hdr_req_addr[7]", "hdr_req_addr[8]", "hdr_req_addr[9]"]
reason = "a superblock address is a multiple of 1 KiB, and bits 9:0 on a port are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words, and bits 1:0 of a register address are ignored"

# Committed flat timing summary, against the copy that make handoff writes
[[rebuilt]]
committed = "views/fbc_top/flat_timing.txt"
built = "build/handoff/fbc_top/flat_timing.txt"
