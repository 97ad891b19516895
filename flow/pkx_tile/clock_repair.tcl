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
# Without a fanout limit, repair put 140 scan enable pins on one buffer,
# and after routing that net's M2 resistance gave 362 ps of slew at FF
# against the limit of 320 ps. The limit is the flow's own, so the SDC
# is unchanged.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# SETUP AND HOLD
# Hold is repaired with 20 ps to spare. With 10 ps, sign-off read 3 ps of
# hold at FF after routing, and flat timing at the top reads the tile's
# hold 4 to 6 ps worse than the tile alone. The kit's hold cells are freed
# for this step alone: 3,200 HB4xp67 do the work of 4,400 BUFx2.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20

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
