source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/eco/eco.tcl
source flow/pkx_top/setup.tcl

# HOLD ECO
# Hold cells, with routing, on the tree ECO's database (5_2_tree, after
# the clock net ECO's splits and the tree ECO's moves). The clock
# net ECO moves the arrivals below the nets it splits, and in r25 the Vt
# ECO after it left 18 endpoints under zero at FF (-17.0 ps at
# u_spine_column_0.r[610]/SI, a scan input fed straight by the flop
# before it) and 42 under its 5 ps target, on paths with no cell left to
# swap. Every endpoint under hold_target_ps at SS, TT or FF, in either
# mode, gets a chain of hold cells ahead of it here, one HB1xp67 (RVT) for
# each hold_cell_ps of its worst shortfall, at most hold_chain_max. A cell
# gives about 11.6 ps at FF (r17's top) and more at TT and SS, so the
# count is made with the FF figure. The target stands 3 ps above the Vt
# ECO's, which mends what is left without routing. A cell costs about
# 30 ps of setup at SS (29.7 ps on r17's top), and a chain stands only as
# long as the endpoint keeps hold_setup_floor_ps of setup at SS; an
# endpoint with less gets fewer cells or none, and the Vt ECO after
# mends it as before. A path through a tile's output pin has the target
# of the clock net ECO's tile-launched hold instead (hold_tile_target_ps,
# the same 15 ps): the tile's fast view reads such paths up to 6.9 ps
# better than flat timing, and in r25 this stage's own cell hold17719
# took u_spine_column_1.r[102] to +5.4 ps at the top and -0.7 ps flat.
set hold_target_ps 8.0
set hold_tile_target_ps 15.0
set hold_cell_ps 11.0
set hold_cell_setup_ps 30.0
set hold_setup_floor_ps 20.0
set hold_chain_max 4
set hold_cell HB1xp67_ASAP7_75t_R
set eco_stage 5_2_hold
set eco_input $pkx::block_dir/5_2_tree.odb

# READINGS
# One corner and one mode a session (flow/pkx_top/hold_reading.tcl), on
# the SPEF that the tree ECO wrote from its own database.
set spef $pkx::block_dir/5_2_tree.spef
if {![file exists $spef]} { pkx::fail "no $spef" }
set readings {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set out $pkx::reports/$eco_stage.reading_${mode}_$corner.tsv
    file delete $out
    set log $pkx::block_dir/logs/$eco_stage.reading_${mode}_$corner.log
    lappend readings "$mode $corner" $out [open "|env ECO_HOLD_DB=$eco_input ECO_HOLD_SPEF=$spef ECO_HOLD_CORNER=$corner ECO_HOLD_MODE=$mode ECO_HOLD_LIMIT=$hold_target_ps ECO_HOLD_TILE_LIMIT=$hold_tile_target_ps ECO_HOLD_OUT=$out openroad -no_init -no_splash -exit -threads 1 flow/pkx_top/hold_reading.tcl >& $log" w]
  }
}
set worst [dict create]
foreach {session out channel} $readings {
  if {[catch {close $channel} result]} { pkx::fail "hold reading $session: $result (see its log)" }
  if {![file exists $out]} { pkx::fail "hold reading $session wrote no $out" }
  set handle [open $out]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name slack kind
    if {$kind ni {all tile}} { pkx::fail "hold reading $session: unparsed line '$line'" }
    set short [expr {($kind eq "tile" ? $hold_tile_target_ps : $hold_target_ps) - $slack}]
    if {![dict exists $worst $name] || $short > [lindex [dict get $worst $name] 2]} {
      dict set worst $name [list $slack "$session, $kind" $short]
    }
  }
  close $handle
}

read_db $eco_input
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
read_spef $spef
set ::clock_tree_built 1
pkx::read_tree_constraints $sdc $scan_enable
set setup [dict create]
foreach name [dict keys $worst] {
  set slack [get_property [get_pins $name] slack_max]
  if {![string is double -strict $slack]} { pkx::fail "no setup slack at $name" }
  dict set setup $name $slack
}
set before [pkx::eco_start [list $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment] {M2 0.5 M3 0.35}]

# CHANGES
# insert_buffer appends a count to the names it is given, so each cell and
# its net are renamed after. A second cell goes between the first and the
# pin, and so on.
set cells 0
set handle [open $pkx::reports/$eco_stage.rpt w]
puts $handle "stage $eco_stage"
puts $handle "input [file tail $eco_input]"
puts $handle "hold_target_ps $hold_target_ps"
puts $handle "hold_tile_target_ps $hold_tile_target_ps"
puts $handle "endpoints_under_target [dict size $worst]"
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slack session short
  set count [expr {min($hold_chain_max, int(ceil($short / $hold_cell_ps)))}]
  set room [expr {int(floor(([dict get $setup $name] - $hold_setup_floor_ps) / $hold_cell_setup_ps))}]
  if {$room < $count} { set count [expr {max(0, $room)}] }
  for {set index 0} {$index < $count} {incr index} {
    set cell eco_hold_b_$cells
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $name] \
      -buffer_cell $hold_cell -buffer_name $cell -net_name ${cell}_net]]
    $buffer rename $cell
    [[$buffer findITerm Y] getNet] rename ${cell}_net
    incr cells
  }
  set line [format "%s hold %.1f ps (%s), setup %.1f ps at SS, %d cells" $name $slack $session [dict get $setup $name] $count]
  puts $handle "endpoint $line"
  puts "hold eco: $line"
}
puts $handle "hold_cells $cells"
if {!$cells} {
  close $handle
  pkx::save_stage $eco_stage
  file copy -force $spef $pkx::block_dir/$eco_stage.spef
  exit 0
}
pkx::eco_finish $eco_stage $before $supply_nets $handle
puts $handle "stage_seconds [expr {[clock seconds] - $pkx::eco_started}]"
close $handle
