source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_tile/setup.tcl

pkx::open_corners 4_cts {SS FF}
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_tree_constraints $sdc $scan_enable

# GLOBAL ROUTE
# With 0.25 on every layer M2 carried 48% of its tracks and M5 and M6 under
# 10%. Taking more capacity from the lower layers moves about 40% of the M2
# demand upwards for 0.4% more wire, and leaves M2 more room for pin access.
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion an overflow that remains stops the stage.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $pkx::reports/5_1_groute.congestion.rpt

# REPAIR
# Fanout limit, margins and hold cells as after the clock tree.
estimate_parasitics -global_routing
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pkx::reports/5_1_groute.repair_congestion.rpt

# FILL
# Decap cells have M1 shapes that wires placed earlier could touch, so the
# rows are filled before detailed routing and the router works around them.
# Each flavour has its own fill, which continues the implant of its row.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL_ $fill_cells
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
global_connect
estimate_parasitics -global_routing
pkx::require_constrained
pkx::timing_summary $pkx::reports/5_1_groute.timing.rpt
pkx::report_stage 5_1_groute
pkx::save_stage 5_1_groute
