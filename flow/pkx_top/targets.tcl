set level top

# OUTLINE
set die_size {604.2 242.5}           ;# um
set spine_height 110.2               ;# um
set utilization none                 ;# the outline follows the tiles
set slvt_share 0.32                  ;# of the top's own cells

# PINS
set pin_sides {pix_* west m_axis_* east s_axil_* north clk north rst_n north scan_* south}
set pin_zones {s_axil_* center_channel clk center_channel rst_n center_channel scan_* channel pix_* spine m_axis_* spine}
set pin_layers {M1 M2 M3 M4 M5 M6 M7}

# ROUTING
set max_routing_layer M7
set max_supply_layer M9
set supply_pin_layers {M8 M9}

# MACROS
# Turning a macro by 90 degrees would put its M4 pins on horizontal edges.
set macros {fakeram7_64x256 5 fakeregfile_64x64 16 pkx_tile 8}
set macro_orientations {R0 R180 MX MY}
set sram_masters {fakeram7_64x256 fakeregfile_64x64}
set max_srams_per_cut 1

# TILES
set tile_master pkx_tile
set tile_rows {north {u_tile_0 u_tile_2 u_tile_4 u_tile_6} south {u_tile_1 u_tile_3 u_tile_5 u_tile_7}}
set tile_orientations {north R0 south MX}
set max_tile_channel 12.0            ;# um

# SCAN
set scan_share 1.0
set scan_ports 78
set scan_chains 14                   ;# the top's own, beside 8 in each tile
set scan_chain_length 700
set reset_ports {rst_n s_axil_aresetn}
