source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

pkx::open_stage 5_route ""

# PLACEMENT
# The rows were filled before detailed routing, so every site is taken.
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# SUPPLIES
global_connect
pkx::require_supplies $supply_nets

# OUTPUTS
# The database and DEF are written before the extraction, which drops the
# router's patches. One set of extraction rules serves every corner.
pkx::save_stage 6_final
write_def $pkx::block_dir/6_final.def
write_verilog $pkx::block_dir/6_final.v
extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules
write_spef $pkx::block_dir/6_final.spef
