source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# TILE-FED HOLD READING (run by flow/pkx_top/eco.tcl)
# One corner and one mode a session, as sign-off reads: the data pins of
# top flops that a tile's output pin drives with no top cell between,
# and their hold slack, for those under ECO_HOLD_LIMIT ps. The shift
# enable is held by the mode, and the clock gates' SE low in the shift
# mode, as in flow/pkx_top/vt_reading.tcl.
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

set block [ord::get_db_block]
set fed 0
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set from_tile 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "pkx_tile"} { set from_tile 1 }
    }
    if {!$from_tile} continue
    incr fed
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { pkx::fail "no timer pin for $name" }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$slack < $limit} { lappend rows [list $name $slack] }
  }
}
if {!$fed} { pkx::fail "no top flop fed straight from a tile" }
set handle [open $out.partial w]
foreach row [lsort -real -index 1 $rows] { puts $handle [format "%s\t%.1f" {*}$row] }
close $handle
file rename -force $out.partial $out
puts "eco hold: $fed data pins fed straight from a tile, [llength $rows] under $limit ps at $corner in the $mode mode"
