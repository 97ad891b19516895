include = ["signoff/pkx_top.limits.toml", "signoff/pkx_top.bumps.toml"]
design = "designs/pkx_top.json"
related_clocks = [["clk", "s_axil_aclk"]]
patience = 3

[files]
synth = "build/pkx_top/1_synth.v"
odb = "build/pkx_top/6_final.odb"
gds = "build/pkx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pkx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pkx_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "pkx_tile"
lef = "build/pkx_tile/pkx_tile.lef"
gds = "build/pkx_tile/6_final.gds"
lib = { slow = "build/pkx_tile/pkx_tile_SS.lib", typical = "build/pkx_tile/pkx_tile_TT.lib", fast = "build/pkx_tile/pkx_tile_FF.lib" }

# AXI4-LITE PORT
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the registers are whole words and protection is not checked, as the interface notes state"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# SCAN INPUTS
# The functional mode's false path from scan_in makes these ports
# asynchronous there. Into a tile they end on the tile's own scan muxes,
# which the held scan_en deselects.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "held scan input in the functional mode: every bit ends on a tile scan flop's SI, selected only while scan_en is high (make check-scan-in-cone)"
