# CLOCK
# The core clock enters at the middle of the north edge, in the center
# channel, so that its trunk reaches both halves of the spine alike.
set tech [ord::get_db_tech]
set horizontal_layers {}
set vertical_layers {}
foreach layer $pin_layers {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lappend horizontal_layers $layer
  } else {
    lappend vertical_layers $layer
  }
}
set clock_layer [lindex $vertical_layers 0]
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name $clock_pin -layer $clock_layer -location [list $clock_x $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# PIXEL INPUT AND RESULT STREAM
# Pixels enter on the west edge and results leave on the east edge, both
# within the spine's height, where the feeder and the packer sit.
set_io_pin_constraint -pin_names [get_ports pix_*] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$spine_bottom-$spine_top

# REGISTER PORT AND RESETS
set center_x0 [expr {[lindex $column_x 1] + $tile_width + 0.5}]
set center_x1 [expr {[lindex $column_x 2] - 0.5}]
set_io_pin_constraint -pin_names [get_ports {s_axil_* rst_n}] -region top:$center_x0-$center_x1

# SCAN
# Each tile's chain ports sit in the south channel beside its column, and
# the top's own chains and the shift enable in the middle channel.
set scan_groups [list {} [list scan_en] {}]
for {set bit 0} {$bit < 78} {incr bit} {
  if {$bit < $scan_chains} {
    set group 1
  } elseif {$bit < $scan_chains + 32} {
    set group 0
  } else {
    set group 2
  }
  lset scan_groups $group [concat [lindex $scan_groups $group] "scan_in\[$bit\] scan_out\[$bit\]"]
}
for {set group 0} {$group < 3} {incr group} {
  set x0 [expr {[lindex $column_x $group] + $tile_width + 0.5}]
  set x1 [expr {[lindex $column_x [expr {$group + 1}]] - 0.5}]
  set_io_pin_constraint -pin_names [get_ports [lindex $scan_groups $group]] -region bottom:$x0-$x1
}

place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers \
  -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
