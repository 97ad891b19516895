set utilization {0.55 0.65}          ;# placed, taps included
set aspect_ratio {0.5 0.02}          ;# height over width, tolerance
set pin_sides {* south}
set pin_layers {M5 M3}
set clock_pin {clk 1.0}              ;# port, distance from the middle of its edge in um
set max_routing_layer M6
set supply_pin_layer M6
set macro_count 0
set macro_orientations {}
set macro_halo 0
set scan_share 1.0
set scan_chains 8
set scan_chain_length 700
set slice_fraction {0.9 2.0}         ;# share within the distance in um
