# fbc_slice sign-off configuration
include = "signoff/fbc_slice.limits.toml"
design = "designs/fbc_slice.json"

[files]
synth = "build/fbc_slice/1_synth.v"
odb = "build/fbc_slice/7_final.odb"
gds = "build/fbc_slice/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_slice/shift.sdc"]

# SRAM power, the specification's figure for each macro
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x28 = 0.4

# SRAMs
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

# Port budgets, one set for all eight placed copies (derived in constraints/fbc_slice/interfaces.tcl)
[[timing.port]]
name = ["link_in_*", "link_out_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["ctrl_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["clk"]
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
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after placement"

# Registers that synthesis moves
[[retimed]]
registers = ["u_reader.second_row[0]"]
reason = "every load of second_row writes 1 into bit 0, so synthesis keeps no flop for it; the staging SRAM's address bit 0, which it drives when a second row is read, rests on the random runs"

# Committed hand-off views, each against the copy that make handoff writes
[[rebuilt]]
committed = "views/fbc_slice/fbc_slice.lef"
built = "build/handoff/fbc_slice/fbc_slice.lef"

[[rebuilt]]
committed = "views/fbc_slice/fbc_slice_SS.lib"
built = "build/handoff/fbc_slice/fbc_slice_SS.lib"

[[rebuilt]]
committed = "views/fbc_slice/fbc_slice_TT.lib"
built = "build/handoff/fbc_slice/fbc_slice_TT.lib"

[[rebuilt]]
committed = "views/fbc_slice/fbc_slice_FF.lib"
built = "build/handoff/fbc_slice/fbc_slice_FF.lib"
