source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

# The top takes its ECO stage when there is one.
set source_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_route"}]
pkx::open_stage $source_stage ""

# PLACEMENT
# The rows were filled before detailed routing, so every site is taken.
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# SUPPLIES
global_connect
pkx::require_supplies $supply_nets

# NAMES
# A few repair and tree buffers share their name with a net, which the
# Verilog and SPEF readers of sign-off refuse. Those cells are renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_cell$suffix] ne "NULL" || [$block findInst ${name}_cell$suffix] ne "NULL"} {
    incr suffix
  }
  $inst rename ${name}_cell$suffix
  incr renamed
}
puts "final: $renamed cells renamed away from net names"

# OUTPUTS
# The database and DEF are written before the extraction, which drops the
# router's patches. One set of extraction rules serves every corner.
pkx::save_stage 6_final
write_def $pkx::block_dir/6_final.def
write_verilog $pkx::block_dir/6_final.v
extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules
write_spef $pkx::block_dir/6_final.spef
