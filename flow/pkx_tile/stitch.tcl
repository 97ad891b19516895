source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/scan/scan_stitch.tcl
source flow/pkx_tile/setup.tcl

pkx::open_stage 3_place
pkx::set_wire_models

# CHAINS
scan::stitch_chains $scan_chains $scan_chain_length BUFx2_ASAP7_75t_L $pkx::block_dir/chains.tsv

# LEGALIZATION
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
global_connect
pkx::read_constraints $sdc $scan_enable
estimate_parasitics -placement
pkx::require_constrained
pkx::require_supplies $supply_nets
pkx::report_stage 3_3_stitch
pkx::save_stage 3_3_stitch
