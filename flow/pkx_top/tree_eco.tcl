source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/eco/eco.tcl
source flow/pkx_top/setup.tcl
source flow/pkx_top/eco_rehang.tcl

# TREE ECO
# Late subtrees of the core clock's tree are hung on earlier nets, with
# routing, on the clock net ECO's database (flow/pkx_top/eco_rehang.tcl).
# The stage reads the tree as the clock net ECO routed it: in r25 the
# splits moved the sinks of other branches too (the west half of the
# register tree read 604.9 ps after them), so a plan made before them
# would not see what they leave. The hold ECO after it reads the moved
# tree.
#
# Target 7 ps under the flat insertion limit of 595 ps, for the routing
# and the skew swaps that follow (which stop at 590 ps,
# flow/pkx_top/skew_eco.tcl). Subtree inputs look 50 um round for an
# earlier net and registers 15 um round for an earlier leaf net; the wire
# to the pin is estimated at 0.8 ps a um over the new net's worst wire
# today. A move gains at most 30 ps more than its subtree needs, keeps
# 15 ps of setup at SS under its registers, moves at most 600 sinks (a gated bank of 256 registers, not half the
# register tree), and a
# parent takes at most two more loads and at most 20 in all.
set tree_target_ps 588.0
set tree_reach_um 50.0
set tree_sink_reach_um 15.0
set tree_setup_guard_ps 15.0
set tree_ps_per_um 0.8
set tree_window_ps 30.0
set tree_max_sinks 600
set tree_max_loads 20
set tree_max_added 2
set tree_max_moves 64
set eco_stage 5_2_tree
set eco_input $pkx::block_dir/5_2_eco.odb
set spef $pkx::block_dir/5_2_eco.spef
if {![file exists $spef]} { pkx::fail "no $spef" }

read_db $eco_input
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::read_tree_constraints $sdc $scan_enable
read_spef $spef

lassign [pkx::rehang::plan clk $tree_target_ps $tree_reach_um $tree_sink_reach_um $tree_setup_guard_ps \
  $tree_ps_per_um $tree_window_ps $tree_max_sinks $tree_max_loads $tree_max_added $tree_max_moves] moves latest_before earliest_before

set handle [open $pkx::reports/$eco_stage.rpt w]
puts $handle "stage $eco_stage"
puts $handle "input [file tail $eco_input]"
puts $handle "target_ps $tree_target_ps"
puts $handle [format "top_sinks_SS_ps_before %.1f to %.1f" $earliest_before $latest_before]
puts $handle "subtrees_moved [llength $moves]"
if {![llength $moves]} {
  close $handle
  pkx::save_stage $eco_stage
  file copy -force $spef $pkx::block_dir/$eco_stage.spef
  exit 0
}

set before [pkx::eco_start [list $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment] {M2 0.5 M3 0.35}]
foreach move $moves {
  lassign $move iterm parent gain late early setup
  set name [pkx::rehang::pin_name $iterm]
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $parent
  set line [format "%s from %s to %s gain_ps_estimated %.1f latest_ps %.1f earliest_ps %.1f setup_ps %.1f" \
    $name $from [$parent getName] $gain $late $early $setup]
  puts $handle "subtree $line"
  puts "tree eco: $line"
}
pkx::eco_finish $eco_stage $before $supply_nets $handle

# The routed tree after the moves.
read_spef $pkx::block_dir/$eco_stage.spef
lassign [pkx::rehang::latest clk $tree_target_ps] latest_after where over
puts $handle [format "latest_top_sink_SS_ps %.1f -> %.1f at %s, %d over the target" $latest_before $latest_after $where $over]
puts $handle "stage_seconds [expr {[clock seconds] - $pkx::eco_started}]"
close $handle
