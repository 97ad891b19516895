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

# Spine register next to every tile pin: 35 ps clock offset, 60 ps clock to
# output and 25 ps of buffer and wire, rounded up to 150 ps each way.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The tile at its own ports, with codes that the top never sends it.
[[extra_bench]]
top = "pkx_tile_tb"
files = ["tb/pkx_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=windows"]

[[coverage.exclude]]
module = "pkx_lane_pkg"
reason = "constant functions that build the coefficient and seed tables, evaluated only at elaboration"

[[coverage.exclude]]
module = "pkx_lane_multiplier"
text = ["end else if (above_limit) begin"]
reason = "the specification's Offset, amplitude and width section shows amplitudes of 8 to 186 at W = 5, so the clamp to 255 only guards the format"
