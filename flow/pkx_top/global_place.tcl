source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/top_fanout.tcl
source flow/scan/scan_stitch.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 2_pdn ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc

# GLOBAL PLACEMENT
# The top is sparse, and a moderate density keeps each cluster of logic
# beside the macro and tile pins that it serves. Placement is not timing
# driven: its resizer rebuilds the Steiner trees of the scan tie and shift
# enable nets, which reach every flop, and stalled for over half an hour.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# CHAINS
# The chains are stitched before repair. Until then every SI pin hangs on
# one tie net with a pin at each flop, whose Steiner tree the resizer
# rebuilds at every flop that it touches.
scan::stitch_chains $scan_chains $scan_chain_length BUFx2_ASAP7_75t_L $pkx::block_dir/chains.tsv

# SHIFT ENABLE
# The enable is split by location before repair, which then buffers a few
# hundred small nets in place of one with every flop on it.
pkx::split_fanout $scan_enable BUFx4_ASAP7_75t_L $scan_enable_bin

# CHECKS
estimate_parasitics -placement
pkx::require_constrained
pkx::report_stage 3_1_gplace
pkx::save_stage 3_1_gplace
