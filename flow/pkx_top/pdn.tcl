source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 2_floorplan ""
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 and M6 serve the spine and the strips and
# stop at the tiles, which block M1 to M6. M7 crosses the tiles and lands
# on their M6 supply pins, and M8 and M9 carry the current from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] \
    -pitch [dict get $strap_pitch $layer] \
    -offset [dict get $strap_offset $layer]
}

# BUMP LAYERS
# M9 runs north and M8 east, 1.6 um wide at a 6 um pitch for a VDD and VSS
# pair. The line buffers draw about 1.9 W/mm2, and no signal uses M8 or M9,
# so the fine pitch costs no routing. It also puts straps of both nets
# under every 16 um bump pad.
foreach layer $bump_layers {
  add_pdn_stripe -grid core -layer $layer -width $bump_strap_width \
    -spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}] -pitch $bump_strap_pitch \
    -offset $bump_strap_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, which the generator's default of 34 nm
# breaks at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the generator's default pitch fail the GDS check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their M4 supply rails are 96 nm wide and 8 to 33 um long. With only the
# core's M5 straps at a 5.4 um pitch over them, a state macro's current ran
# up to 4 um along its rails, and sign-off read 1.7% of drop between a state
# macro and the cells beside it (r09). Each SRAM gets its own M5 straps at
# a 1.08 um pitch, which reach its rails within 0.5 um and join the core's
# M6 straps above. The macro grid has no halo: with the rows' 2 um halo,
# the core's M5 straps stopped short of the last rail beside each SRAM,
# whose cells then read 9.8% of VDD drop over 70 um of M1 and M2 (r10).
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_width M5] \
  -spacing [dict get $strap_spacing M5] -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILES
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name tile -macro -cells pkx_tile -halo $halo -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
pkx::require_supplies $supply_nets
pkx::save_stage 2_pdn
