source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 3_1_gplace ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc $scan_enable
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL
repair_design

# SETUP
# Sign-off holds the shift enable low in the functional mode, so setup
# repair does too, and leaves the enable's tree as repair_design built it.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp

# Timing repair resizes cells on nets that the first pass had settled.
repair_design

# CHECKS
global_connect
pkx::require_constrained
pkx::report_stage 3_2_repair
pkx::save_stage 3_2_repair
