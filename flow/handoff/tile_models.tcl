source flow/lib/platform.tcl
source flow/lib/stage.tcl

# THE TILE'S HAND-OFF MODELS AT THE TOP
# The routed top at one corner in the functional mode, timed as sign-off
# times it (the corner's libraries, the SRAMs' views, the SPEF and the
# committed SDC with its derates), but with the tile's hand-off models in
# place of its flow view: the model read for setup (-max) and the early
# model for hold (-min). An integrator who times pkx_top's netlist with
# the tile's models must find it met, so the check fails on a negative
# worst setup or hold slack. The worst hold paths go to the report.
set corner $::env(HANDOFF_CORNER)
set late $::env(HANDOFF_TILE_LATE)
set early $::env(HANDOFF_TILE_EARLY)
set report $::env(HANDOFF_CHECK_REPORT)
if {$pkx::block ne "pkx_top"} { pkx::fail "the tile's models are timed in pkx_top, not $pkx::block" }
if {$::env(SIGNOFF_MODE) ne "func"} { pkx::fail "the tile's models are timed in the functional mode" }
foreach lib [list $late $early] {
  if {![file isfile $lib]} { pkx::fail "no model $lib" }
}

pkx::open_stage 6_final ""
set srams {}
foreach sram {fakeram7_64x256 fakeregfile_64x64} { lappend srams $pkx::platform/lib/NLDM/$sram.lib }
pkx::read_timing $corner $srams
read_liberty -max $late
read_liberty -min $early
pkx::setup_tools
read_spef $pkx::block_dir/6_final.spef
set ::clock_tree_built 1
pkx::read_constraints constraints/pkx_top.sdc

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} { pkx::fail "no worst slack ($value)" }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set handle [open $report w]
puts $handle [format "%s handoff pkx_tile models in pkx_top %s: setup %.1f ps, hold %.1f ps" $verdict $corner $setup $hold]
puts $handle "models: $late (-max), $early (-min)"
close $handle
sta::redirect_file_append_begin $report
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -digits 1
report_checks -path_delay max -digits 1
sta::redirect_file_end
puts [format "%s handoff pkx_tile models in pkx_top %s: setup %.1f ps, hold %.1f ps" $verdict $corner $setup $hold]
if {$verdict ne "PASS"} { exit 1 }
