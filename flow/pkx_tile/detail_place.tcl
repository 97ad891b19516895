source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/slice_check.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 3_2_repair
pkx::set_wire_models
pkx::read_constraints $sdc $scan_enable

# LEGALIZATION
detailed_placement
optimize_mirroring
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# SLICES
lassign [pkx::slice_fraction $pkx::block_dir/slices.tsv 2.0 $pkx::reports/slice_outliers.txt] within total
set share [expr {double($within) / $total}]
set handle [open $pkx::reports/slices.rpt w]
puts $handle [format "slice_flops %d\nwithin_2um %d\nfraction %.4f" $total $within $share]
close $handle
puts [format "slices: %d of %d flops within 2 um of their slice (%.1f%%)" $within $total [expr {100 * $share}]]

# CHECKS
global_connect
estimate_parasitics -placement
pkx::require_constrained
pkx::require_supplies $supply_nets
pkx::report_stage 3_place
set counts [pkx::cell_counts]
set slvt_share [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]
if {$slvt_share > $slvt_limit} { pkx::fail [format "SLVT is %.1f%% of the cells, over the limit" [expr {100 * $slvt_share}]] }
pkx::save_stage 3_place
