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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
