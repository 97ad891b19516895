source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 3_2_repair ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::read_constraints $sdc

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
pkx::report_stage 3_place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $pkx::reports/3_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pkx::reports/3_place.electrical.rpt
pkx::save_stage 3_place
