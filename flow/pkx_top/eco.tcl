source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl
source flow/pkx_top/hold_cells.tcl

# EXTRACTION
# extract_parasitics rewrites the wire of every routed net, and the new
# encoding does not keep the router's geometry. On the r09 route it turned
# 12 violations in a 60 x 40 um window into over 30,000, and a detailed
# route after it started from 411,000. The SPEF is therefore written by a
# session of its own, and this one keeps the router's wires.
set spef $pkx::block_dir/5_2_eco.before.spef
set script $pkx::block_dir/5_2_eco.extract.tcl
set handle [open $script w]
puts $handle "read_db $pkx::block_dir/5_route.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules"
puts $handle "write_spef $spef"
close $handle
file delete $spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $pkx::threads $script >@ stdout 2>@ stderr} result]} {
  pkx::fail "extraction of 5_route.odb: $result"
}
if {![file exists $spef]} { pkx::fail "extraction wrote no $spef" }

pkx::open_stage 5_route ""
source $pkx::platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [pkx::liberty_files $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
set block [ord::get_db_block]

# ROUTED TIMING
# extract_parasitics alone annotates nothing in the timer, so the SPEF is
# read for each corner. Without it the r09 route read +105.7 ps of setup
# slack and -99.6 ps of hold, against -0.8 ps and -20.7 ps with it.
foreach corner {SS FF} { read_spef -corner $corner $spef }
set ::env(PKX_REGISTER_HOLD_MARGIN) $register_hold_margin_ps
pkx::read_tree_constraints $sdc $scan_enable
pkx::keep_hold_cells
pkx::timing_summary $pkx::reports/5_2_eco.before.rpt
report_checks -path_delay max -group_path_count 10 -format end > $pkx::reports/5_2_eco.before_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $pkx::reports/5_2_eco.before_paths.rpt
set slack_before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Only the cells that repair adds or resizes may move. Fill goes first and
# comes back after, as in the global-route stage.
remove_fillers
global_route -start_incremental

# DATA SLEW AND TIMING
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
pkx::release_hold_cells
repair_timing -hold -hold_margin 15
pkx::keep_hold_cells

# Taps and macros are locked already and stay so.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![$inst isFixed]} {
    if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# FILL
# The same fill as in the global-route stage, so that every gap that the
# repair left alone gets back the cells that the router saw.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL_ $fill_cells

# REROUTED NETS
# Every net on a cell that is new, resized or moved loses its wires, so
# that the router connects its pins afresh.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILL_* $name]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set changed_nets [dict size $touched]

# PINS AT WORKER EDGES
# The router finds the pins of a net that keeps its wires from those wires,
# one worker box at a time, and stops with DRT-1231 when a wire crosses a
# box edge on a pin's M2 shape while all access points of that pin lie
# beyond the edge. The r09 route stopped so on a flop's SE pin, 17 minutes
# into its first pass. Every kept net with a pin that a box edge of the
# schedule below cuts off from its access points is routed again as well.
# The access points are taken from the pin's V1 cuts and from the point
# that the route stage chose.
proc placed_rect {inst rect} {
  lassign $rect x0 y0 x1 y1
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { pkx::fail "placed_rect: orientation [$inst getOrient] of [$inst getName]" }
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# True when an edge of a worker box at any offset falls inside the span
# low to high of a pin shape but outside the span of its access points.
proc cut_off {low high points first last} {
  set gcell 570
  set size 7
  set step [expr {$gcell * $size}]
  set ap_low [expr {[llength $points] ? [tcl::mathfunc::min {*}$points] : $high + 1}]
  set ap_high [expr {[llength $points] ? [tcl::mathfunc::max {*}$points] : $low - 1}]
  for {set offset 0} {$offset > -$size} {incr offset -1} {
    set base [expr {$gcell * $offset}]
    set edge [expr {$base + int(ceil(double($low - $base) / $step)) * $step}]
    for {} {$edge <= $high} {incr edge $step} {
      if {$edge > $first && $edge < $last && ($edge < $ap_low || $edge > $ap_high)} { return 1 }
    }
  }
  return 0
}

set die [$block getDieArea]
set edge_nets 0
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]]} continue
  lassign [$inst getLocation] inst_x inst_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set shapes {}
    set xs {}
    set ys {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set rect [placed_rect $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {[$layer getType] eq "CUT"} {
          lassign $rect x0 y0 x1 y1
          lappend xs [expr {($x0 + $x1) / 2}]
          lappend ys [expr {($y0 + $y1) / 2}]
        } elseif {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
          lappend shapes [list [$layer getDirection] $rect]
        }
      }
    }
    if {![llength $shapes]} continue
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend xs [expr {$x + $inst_x}]
      lappend ys [expr {$y + $inst_y}]
    }
    foreach shape $shapes {
      lassign $shape direction rect
      lassign $rect x0 y0 x1 y1
      if {$direction eq "HORIZONTAL"} {
        set exposed [cut_off $x0 $x1 $xs [$die xMin] [$die xMax]]
      } else {
        set exposed [cut_off $y0 $y1 $ys [$die yMin] [$die yMax]]
      }
      if {$exposed} {
        dict set touched [$net getName] $net
        incr edge_nets
        break
      }
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed_cells cells new, resized or moved, $changed_nets nets on them and $edge_nets at worker edges rerouted"
# The rerouted nets may leave a little overflow, which the detailed router
# resolves.
global_route -end_incremental -allow_congestion -congestion_report_file $pkx::reports/5_2_eco.congestion.rpt

# DETAILED ROUTE
# Once any net keeps its wires, the router's stock schedule makes its first
# three passes over the whole die, about 25 minutes each at four threads
# here. The ECO makes one such pass, which routes only the nets without
# wires, and then the repair passes of the stock schedule, which work only
# where violations are. The passes that rip up every net are left out, and
# so are those at offset 0: the first pass leaves its new wires crossing
# the box edges at that offset, on pins that the check above did not see.
set drc_report $pkx::reports/5_2_eco.drc.rpt
detailed_route -verbose 1 -output_drc $drc_report -single_step_dr
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set first_violations [drt::detailed_route_num_drvs]
set repair_passes {
  -1 8 32 16 0   -2 8 32 16 0   -3 8 32 16 0   -4 8 32 16 0   -5 8 32 16 0
  -6 8 32 16 0   -1 16 32 24 0  -2 16 32 24 0  -3 16 32 24 0  -4 16 32 24 0
  -5 16 32 32 0  -6 16 32 32 0  -1 32 32 32 0  -2 32 32 80 0  -3 32 32 80 0
  -4 32 32 80 0  -5 8 32 80 2   -6 32 32 80 0
}
foreach {offset drc_cost marker_cost fixed_cost mode} $repair_passes {
  if {[drt::detailed_route_num_drvs] == 0} break
  drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 $mode 0
}
drt::step_end
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: detailed route from $first_violations violations after its first pass to $violations"
if {$violations} { pkx::fail "the ECO's detailed route left $violations violations, see $drc_report" }

pkx::release_hold_cells
global_connect
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

pkx::save_stage 5_2_eco

# TIMING AFTER
# The database is saved, so the extraction may now rewrite the wires here.
set spef $pkx::block_dir/5_2_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }
pkx::timing_summary $pkx::reports/5_2_eco.after.rpt
report_checks -path_delay max -group_path_count 10 -format end > $pkx::reports/5_2_eco.after_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $pkx::reports/5_2_eco.after_paths.rpt

set handle [open $pkx::reports/5_2_eco.rpt w]
puts $handle "stage 5_2_eco"
puts $handle "cells_changed $changed_cells"
puts $handle "nets_rerouted $changed_nets"
puts $handle "nets_rerouted_at_worker_edges $edge_nets"
puts $handle "route_violations_first_pass $first_violations"
puts $handle "route_violations $violations"
puts $handle [format "setup_wns_before_ps %.1f" [sta::time_sta_ui [lindex $slack_before 0]]]
puts $handle [format "hold_wns_before_ps %.1f" [sta::time_sta_ui [lindex $slack_before 1]]]
puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
