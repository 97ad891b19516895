set mode $::env(SIGNOFF_MODE)
switch -- $mode {
  func  { set period 1000; set port_max 150; set port_min 0 }
  shift { set period 10000; set port_max 4000; set port_min 0 }
  default { error "pkx_tile.sdc: unknown mode $mode" }
}

# CLOCK clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# scan_en selects the scan path of every flop and opens every clock gate,
# so each mode holds it at its own value.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# Timing views are written without the driver, because write_timing_model
# would add its delay to every arc of the model.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SPINE INTERFACE
# Every tile port is registered on both sides, and the spine register sits
# next to the tile pin with its clock within 35 ps of the tile's mean.
# Input: 35 ps clock offset, 60 ps clock to output at SS and 25 ps for the
# port buffer and wire give 120 ps, budgeted as 150 ps.
# Output: 35 ps offset, 25 ps wire and buffer and 30 ps setup at SS give
# 90 ps, budgeted as 150 ps.
# Minimum: clock to output at FF with the buffer covers the 35 ps offset.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_max $inputs
set_input_delay {*}$outside -min $port_min $inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min $port_min [all_outputs]
