source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# TILE-LAUNCHED HOLD READING (run by flow/pkx_top/eco.tcl)
# One corner and one mode a session, as sign-off reads: the data pins of
# top flops whose hold paths run through a tile's output pin, and the
# worst such path's slack, for those under ECO_HOLD_LIMIT ps. r24's miss
# came straight from a tile pin; r25's (u_spine_column_1.r[102], -0.7 ps
# flat against +5.4 ps with the tile's views) ran through a top hold cell
# after the pin, so the reading takes every path through a tile output,
# with or without top cells on it. The shift enable is held by the mode,
# and the clock gates' SE low in the shift mode, as in
# flow/pkx_top/vt_reading.tcl.
set db $::env(ECO_HOLD_DB)
set spef $::env(ECO_HOLD_SPEF)
set corner $::env(ECO_HOLD_CORNER)
set mode $::env(ECO_HOLD_MODE)
set limit $::env(ECO_HOLD_LIMIT)
set out $::env(ECO_HOLD_OUT)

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

set tiles [get_cells -quiet -filter "ref_name == pkx_tile" *]
if {![llength $tiles]} { pkx::fail "no pkx_tile cell at the top" }
set tile_outputs [get_pins -quiet -of_objects $tiles -filter "direction == output"]
if {![llength $tile_outputs]} { pkx::fail "no output pin on the tiles" }
set rows [dict create]
set through 0
foreach path_end [find_timing_paths -path_delay min -through $tile_outputs -slack_max $limit \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  incr through
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    puts [format "eco hold: %s, %.1f ps through a tile output, is no top flop's data pin and is left" $name $slack]
    continue
  }
  if {[get_property $pin lib_pin_name] in {CLK}} continue
  if {![dict exists $rows $name] || $slack < [dict get $rows $name]} { dict set rows $name $slack }
}
set rows [lmap {name slack} $rows {list $name $slack}]
set handle [open $out.partial w]
foreach row [lsort -real -index 1 $rows] { puts $handle [format "%s\t%.1f" {*}$row] }
close $handle
file rename -force $out.partial $out
puts "eco hold: $through path ends through [llength $tile_outputs] tile outputs under $limit ps, [llength $rows] top flop data pins at $corner in the $mode mode"
