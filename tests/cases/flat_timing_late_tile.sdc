# Copy 3 of the tile gets its clock 700 ps late. The wire from the top's
# tree into the copy is given that delay, so the copy's flops lie far over
# the insertion limit and the flat check must fail on them.
set tile_clock_pin [get_pins u_tile_3/clk]
set top_driver [get_pins -of_objects [get_nets -of_objects $tile_clock_pin] -filter "direction == output"]
set tile_loads [get_pins -of_objects [get_nets u_tile_3/clk]]
set_assigned_delay -net -from $top_driver -to $tile_loads 700
