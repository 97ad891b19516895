source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 3_3_stitch
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc $scan_enable

# CLOCK TREE
# SLVT buffers from BUFx8 up keep the insertion near 190 ps from the pin.
# The LVT tree was 30 ps deeper and left the ungated registers 15 ps ahead
# of the four gated lanes. The clock buffers are about a hundred cells, far
# inside the SLVT share.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree exists.
pkx::read_tree_constraints $sdc $scan_enable

# LEGALIZATION
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
global_connect
estimate_parasitics -placement
pkx::clock_report $pkx::reports/4_1_cts.clock.rpt clk
pkx::require_constrained
pkx::report_stage 4_1_cts
pkx::save_stage 4_1_cts
