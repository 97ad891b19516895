set utilization {0.45 0.75}          ;# placed, tiles, SRAMs and taps included
set aspect_ratio {0.40 0.02}         ;# core height over width, set by the tile's outline
set pin_sides {pix_* west m_axis_* east s_axil_* north clk north rst_n north scan_* south}
set pin_layers {M4 M5 M6 M7}
set clock_pin {clk 1.0}              ;# port, distance from the middle of its edge in um
set max_routing_layer M7             ;# signals
set max_supply_layer M9
set supply_pin_layer M9
set macro_count 31
set macro_orientations {R0 MX MY}    ;# never rotated, so SRAM pins stay on vertical edges
set macro_halo 2.0
set max_tile_channel 12.0            ;# um between neighbouring tiles of a row
set sram_columns_apart 1             ;# no two SRAMs share an x range
set scan_share 1.0
set scan_chains 14
set scan_chain_length 700
