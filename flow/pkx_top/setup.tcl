set design pkx_top
set sdc constraints/pkx_top.sdc
set supply_nets {VDD VSS}
set scan_enable scan_en

# VIEWS
# The tiles are read as hardened blocks from the tile's own build, and the
# SRAMs from the kit. The SRAM views are typical only and serve every
# corner.
set tile_views $::env(TILE_VIEW_DIR)
set macro_lefs [list \
  $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $tile_views/pkx_tile.lef]
set macro_libs {}
foreach corner {SS FF} {
  dict set macro_libs $corner [list \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    $tile_views/pkx_tile_$corner.lib]
}

# FLOORPLAN
set core_margin 1.08                ;# four rows on every side
set tile_channel 10.0               ;# um between tiles in a row
set west_strip 30.0                 ;# pixel registers and feeder
set east_strip 30.0                 ;# packer and output registers
set spine_height 110.0              ;# between the tile rows
set state_band 8.0                  ;# spine registers between a tile's pins and its state macros
set macro_halo 2.0
set port_zone 8.0                   ;# channel ends that take port buffers
set register_port_zone 20.0         ;# the middle channel's north end, AXI4-Lite port

# PINS
set pin_sides {pix_* west m_axis_* east s_axil_* north clk north rst_n north scan_* south}
set pin_layers {M4 M5 M6 M7}
set clock_pin clk

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25

# POWER GRID
set supply_pin_layer M9
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7}
set strap_width {M5 0.12 M6 0.288 M7 0.544}
set strap_spacing {M5 0.072 M6 0.096 M7 4.856}
set strap_pitch {M5 5.4 M6 5.4 M7 10.8}
set strap_offset {M5 0.3 M6 0.513 M7 2.0}
set sram_strap_pitch 1.08            ;# M5 over the SRAMs, a VDD and VSS pair
set sram_strap_offset 0.30            ;# keeps the straps 0.24 um off the pin edges
set bump_layers {M8 M9}
set bump_strap_width 1.6
set bump_strap_pitch 6.0            ;# M8 and M9, a VDD and VSS pair
set bump_strap_offset 1.0

# SCAN
set scan_chains 14
set scan_chain_length 700
set scan_enable_bin 25.0            ;# um, square regions of flops behind one enable buffer

# PLACEMENT
set place_density 0.50
set setup_margin_ps 10
# The AXI4-Lite inputs' hold is repaired against a minimum input delay this
# much lower than the budget (see the REGISTER PORT section of the SDC).
set register_hold_margin_ps 50
