source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 3_1_gplace
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc $scan_enable
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL
repair_design

# SETUP
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# CHECKS
global_connect
pkx::require_constrained
pkx::report_stage 3_2_repair
pkx::save_stage 3_2_repair
