include = "signoff/pkx_tile.limits.toml"
design = "designs/pkx_tile.json"

[files]
synth = "build/pkx_tile/1_synth.v"
odb = "build/pkx_tile/6_final.odb"
gds = "build/pkx_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pkx_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pkx_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
