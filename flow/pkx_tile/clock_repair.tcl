source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_tile/setup.tcl

pkx::open_corners 4_1_cts {SS FF}
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_tree_constraints $sdc $scan_enable
estimate_parasitics -placement

# ELECTRICAL
repair_design

# SETUP AND HOLD
# Hold is repaired with 10 ps to spare, because flat timing at the top
# reads the tile's hold 4 to 6 ps worse than the tile alone.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement
optimize_mirroring
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
global_connect
estimate_parasitics -placement
pkx::require_constrained
pkx::require_supplies $supply_nets
pkx::timing_summary $pkx::reports/4_cts.timing.rpt
pkx::report_stage 4_cts
set counts [pkx::cell_counts]
set slvt_share [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]
if {$slvt_share > $slvt_limit} { pkx::fail [format "SLVT is %.1f%% of the cells, over the limit" [expr {100 * $slvt_share}]] }
pkx::save_stage 4_cts
