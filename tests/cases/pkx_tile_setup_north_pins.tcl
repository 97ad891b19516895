set design pkx_tile
set sdc constraints/pkx_tile.sdc
set supply_nets {VDD VSS}

# FLOORPLAN
set utilization 0.58
set aspect_ratio 0.5                ;# height over width
set core_margin 1.08                ;# four rows on every side
set lanes 4

# PINS
set pin_sides {* north}             ;# port pattern, edge
set pin_layers {M5 M3}
set pin_pitch_tracks 2              ;# M5 tracks from pin to pin
set clock_pin clk

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustment 0.25

# POWER GRID
set supply_pin_layer M6
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_width {M5 0.12 M6 0.288}
set strap_spacing {M5 0.072 M6 0.096}
set strap_pitch {M5 5.4 M6 5.4}
set strap_offset {M5 0.3 M6 0.513}

# SCAN
set scan_enable scan_en
set scan_chains 8
set scan_chain_length 700

# SLICES
# Each lane's moment, reciprocal and multiplier registers, in the order in
# which data moves north from the pins. The struct fields (moment_*,
# recip_*, mult_*) are gone after elaboration, so the groups are found by
# the module instance that holds them.
set lane_prefix {u_lane_%d.}
set slice_groups {moment u_moments.* recip u_reciprocal.* mult u_multiplier.*}
set slice_width_share 0.8           ;# of the lane strip
set slice_bottom 6.0                ;# um above the core, clear of the input registers
set slice_top 4.0                   ;# um below the core top

# PLACEMENT
set place_density 0.68
set slvt_limit 0.32
