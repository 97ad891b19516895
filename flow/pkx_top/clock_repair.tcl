source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl
source flow/pkx_top/hold_cells.tcl

pkx::open_stage 4_2_skew ""
source $pkx::platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [pkx::liberty_files $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
set ::env(PKX_REGISTER_HOLD_MARGIN) $register_hold_margin_ps
pkx::read_tree_constraints $sdc $scan_enable
pkx::keep_hold_cells
estimate_parasitics -placement

# ELECTRICAL
# The fanout limit is the flow's own, as in the tile. Wires longer than
# 100 um get repeaters: the scan inputs of the north tiles cross the south
# row and the spine on one unbuffered wire (190 ps).
set max_wire_um 100
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_um

# SETUP AND HOLD
# Hold is repaired with 20 ps to spare, as in the tile, with the kit's
# hold cells freed for this step.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
pkx::release_hold_cells
repair_timing -hold -hold_margin 20
pkx::keep_hold_cells
repair_design -slew_margin 20 -cap_margin 20

# LEGALIZATION
# The cells' mirroring is left to the global-route stage, which does it
# first, in a session of its own (flow/pkx_top/groute.tcl).
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
pkx::release_hold_cells
global_connect
estimate_parasitics -placement
pkx::require_constrained
pkx::require_supplies $supply_nets
pkx::timing_summary $pkx::reports/4_cts.timing.rpt
pkx::report_stage 4_cts
pkx::save_stage 4_cts
