set level tile

# OUTLINE
set die_size {127.7 65.1}            ;# um
set aspect_ratio {0.5 0.02}          ;# core height over width, tolerance
set utilization {0.58 0.02}          ;# share and tolerance, taps included
set slvt_share 0.32

# PINS
set pin_sides {* south}
set pin_layers {M5 M3}
set clock_pin {clk 1.0}              ;# port, distance from the middle of its edge in um

# ROUTING
set max_routing_layer M6
set max_supply_layer M6
set supply_pin_layers {M6}

# MACROS
set macros {}
set macro_orientations {}

# SCAN
set scan_share 1.0
set scan_ports 8
set scan_chains 8
set scan_chain_length 700
set reset_ports {rst_n}

# SLICES
set slice_fraction {0.9 2.0}         ;# share within the distance in um
