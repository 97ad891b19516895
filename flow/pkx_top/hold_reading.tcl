source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# HOLD READING (run by flow/pkx_top/hold_eco.tcl)
# One corner and one mode a session, as sign-off reads: every hold
# endpoint but the output ports under ECO_HOLD_LIMIT ps, with its slack,
# and every endpoint whose worst path through a tile's output pin is under
# ECO_HOLD_TILE_LIMIT ps, with that path's slack (flow/pkx_top/eco.tcl,
# TILE-LAUNCHED HOLD).
# The shift enable is held by the mode, and the clock gates' SE low in
# the shift mode, as in flow/pkx_top/vt_reading.tcl.
set db $::env(ECO_HOLD_DB)
set spef $::env(ECO_HOLD_SPEF)
set corner $::env(ECO_HOLD_CORNER)
set mode $::env(ECO_HOLD_MODE)
set limit $::env(ECO_HOLD_LIMIT)
set out $::env(ECO_HOLD_OUT)
set tile_limit $::env(ECO_HOLD_TILE_LIMIT)
dict set macro_libs TT [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $tile_views/pkx_tile_TT.lib]

read_db $db
source $pkx::platform/liberty_suppressions.tcl
foreach lib [concat [pkx::liberty_files $corner] [dict get $macro_libs $corner]] { read_liberty $lib }
pkx::setup_tools
read_spef $spef
unset -nocomplain ::env(PKX_REGISTER_HOLD_MARGIN)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
pkx::read_constraints $sdc
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

set rows {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} continue
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack < $limit} { lappend rows [list [get_full_name $pin] $slack all] }
}
set tiles [get_cells -quiet -filter "ref_name == pkx_tile" *]
if {![llength $tiles]} { pkx::fail "no pkx_tile cell at the top" }
set tile_outputs [get_pins -quiet -of_objects $tiles -filter "direction == output"]
if {![llength $tile_outputs]} { pkx::fail "no output pin on the tiles" }
set tile_rows 0
foreach path_end [find_timing_paths -path_delay min -through $tile_outputs -group_path_count 100000 -endpoint_path_count 1 -slack_max $tile_limit] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} continue
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack < $tile_limit} { lappend rows [list [get_full_name $pin] $slack tile]; incr tile_rows }
}
set handle [open $out.partial w]
foreach row [lsort -real -index 1 $rows] { puts $handle [format "%s\t%.1f\t%s" {*}$row] }
close $handle
file rename -force $out.partial $out
puts "hold reading: [expr {[llength $rows] - $tile_rows}] endpoints under $limit ps, $tile_rows through a tile output under $tile_limit ps, at $corner in the $mode mode"
