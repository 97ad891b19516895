source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 2_pdn
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc $scan_enable

# SLICES
source flow/pkx_tile/slices.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The slice flops are released for repair and legalization, which may size
# them and move them by a few sites.
foreach inst $sliced {
  $inst setPlacementStatus PLACED
}

# CHECKS
global_connect
estimate_parasitics -placement
pkx::require_constrained
pkx::require_supplies $supply_nets 0
pkx::report_stage 3_1_gplace
pkx::save_stage 3_1_gplace
