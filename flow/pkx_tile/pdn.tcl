source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 2_floorplan ""

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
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
add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
pdngen

# CHECKS
pkx::require_supplies $supply_nets 0
pkx::save_stage 2_pdn
