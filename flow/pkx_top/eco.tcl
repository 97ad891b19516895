source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/eco/eco.tcl
source flow/pkx_top/setup.tcl

# CLOCK NET ECO
# The routed top's slowest clock nets are split, with routing, before the
# Vt ECO reads the tree. r24's sign-off failed the 320 ps electrical limit
# on one net of the register tree, clknet_5_1_0_clk_regs: a BUFx16f (SLVT
# already) at the east end of eleven leaf buffers spread over 104 x 48 um,
# 324.5 ps at SS and 337.0 ps at FF at the far loads. Three of its loads
# were copies that the clock stage's leaf section had hung on it, and the
# placement estimate that the clock stage judged by read 224 ps there. The
# same nets make the late end of the tree: in r24 the three register-tree
# nets over 200 ps (clknet_5_1_0, clknet_5_10_0 and clknet_5_7_0 at 324,
# 232 and 202 ps) held the latest sinks, up to 620.4 ps against the flat
# insertion limit of 595 ps, and clknet_5_13_0 (150 ps, 14 loads) put
# 47.9 ps of wire delay on one leaf.
#
# Every net of the register tree whose routed slew at SS exceeds
# eco_clock_slew_ps at a load, with at least eco_clock_min_loads loads, is
# cut in two halves of equal count along the longer side of its loads.
# The half nearer the driver keeps it, and the driver moves to that half's
# centre when it stands more than eco_clock_reach_um away; the other half
# gets a copy of the driver on the same input net, at its centre. Every
# sink keeps the number of buffers above it. Nets with a tile's clock pin
# at or below them are left as they are, since the tiles' arrivals are
# balanced by the clock stage and the skew plan.
set eco_clock_slew_ps 140.0
set eco_clock_min_loads 4
set eco_clock_reach_um 15.0
set eco_stage 5_2_eco
set eco_input $pkx::block_dir/5_route.odb

# TILE-LAUNCHED HOLD
# A path launched in a tile reads hold better at the top with the tile's
# fast view than flat: by 6.9 ps in r24 (u_spine_column_2.r[85]/D, straight
# from a tile pin, +5.5 ps at the top and -1.4 ps flat), by 6.1 ps in r25
# (u_spine_column_1.r[102]/D through the top hold cell hold17719, +5.4 ps
# at the top and -0.7 ps flat) and about 11 ps in r20. The skew swaps keep
# the flops that a tile pin drives straight at skew_tile_hold_ps (15 ps,
# flow/pkx_top/skew_eco.tcl) but can't lift one that is under it already.
# Every top flop data pin whose worst hold path through a tile output pin
# is under eco_tile_hold_ps at FF, in either mode, gets a hold cell ahead
# of it here (HB1xp67 in RVT, about 11.6 ps at FF on r17's top), unless
# its setup slack at SS is under eco_tile_hold_setup_ps, which the cell's
# delay (about 20 ps at SS) and a guard must fit in.
set eco_tile_hold_ps 15.0
set eco_tile_hold_setup_ps 40.0
set eco_hold_cell HB1xp67_ASAP7_75t_R

# ROUTED SLEWS
set spef_before $pkx::block_dir/$eco_stage.before.spef
pkx::extract_in_session $eco_input $spef_before
set hold_readings {}
foreach mode {func shift} {
  set out $pkx::reports/$eco_stage.hold_${mode}_FF.tsv
  file delete $out
  set log $pkx::block_dir/logs/$eco_stage.hold_${mode}_FF.log
  lappend hold_readings $mode $out [open "|env ECO_HOLD_DB=$eco_input ECO_HOLD_SPEF=$spef_before ECO_HOLD_CORNER=FF ECO_HOLD_MODE=$mode ECO_HOLD_LIMIT=$eco_tile_hold_ps ECO_HOLD_OUT=$out openroad -no_init -no_splash -exit -threads 1 flow/pkx_top/eco_hold.tcl >& $log" w]
}
read_db $eco_input
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::read_tree_constraints $sdc $scan_enable
read_spef $spef_before
set block [ord::get_db_block]

proc pkx::tree_buffer {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} { return 0 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

# A dummy load of the tree builder: a cell on a clock net whose outputs
# drive nothing.
proc pkx::dummy_load {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {[$iterm getNet] ne "NULL"} { return 0 }
  }
  return [expr {$outputs > 0}]
}

# A tile's clock pin on net or below it, through tree buffers. The SRAMs,
# also blocks, hang on the register tree (flow/pkx_top/clock.tcl) and are
# mended with it.
proc pkx::reaches_tile {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "pkx_tile"} { return 1 }
      if {[pkx::tree_buffer $inst]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return 0
}

proc pkx::pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { pkx::fail "no slew at [get_full_name $pin]" }
  return $slew
}

# The worst load slew of every tree net, {slew load} in ps.
proc pkx::clock_net_slews {} {
  set slews [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set where ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [pkx::pin_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set where [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    dict set slews [$net getName] [list $worst $where]
  }
  return $slews
}

set slews_before [pkx::clock_net_slews]
set candidates {}
foreach name [lsort [dict keys $slews_before]] {
  lassign [dict get $slews_before $name] slew where
  if {$slew <= $eco_clock_slew_ps} continue
  set net [$block findNet $name]
  set driver ""
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[pkx::dummy_load $inst]} {
      lappend dummies $inst
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { pkx::fail "eco: no location for a pin on $name" }
    lappend loads [list $iterm $x $y]
  }
  set reason ""
  if {$driver eq "" || ![pkx::tree_buffer [$driver getInst]]} {
    set reason "not driven by a tree buffer"
  } elseif {[llength [$net getBTerms]]} {
    set reason "on a port"
  } elseif {[llength $loads] < $eco_clock_min_loads} {
    set reason "[llength $loads] loads"
  } elseif {[pkx::reaches_tile $net]} {
    set reason "a tile's clock pin at or below it"
  }
  if {$reason ne ""} {
    puts [format "eco: %s %.1f ps at %s left: %s" $name $slew $where $reason]
    continue
  }
  lappend candidates [list $net $driver $loads $dummies $slew $where]
}

set hold_pins [dict create]
foreach {mode out channel} $hold_readings {
  if {[catch {close $channel} result]} { pkx::fail "tile-fed hold reading in the $mode mode: $result (see its log)" }
  if {![file exists $out]} { pkx::fail "tile-fed hold reading in the $mode mode wrote no $out" }
  set handle [open $out]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name slack
    if {![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name]} { dict set hold_pins $name $slack }
    puts "eco: $name reads $slack ps of hold at FF in the $mode mode, launched in a tile"
  }
  close $handle
}
set hold_refused [dict create]
foreach name [lsort [dict keys $hold_pins]] {
  set setup [get_property [get_pins $name] slack_max]
  if {[string is double -strict $setup] && $setup < $eco_tile_hold_setup_ps} {
    puts [format "eco: %s left without a hold cell, %.1f ps of setup at SS" $name $setup]
    dict set hold_refused $name $setup
    dict unset hold_pins $name
  }
}

# EDITS
# The global route's adjustments on M2 and M3 are those of the global-route
# stage (flow/pkx_top/groute.tcl).
set before [pkx::eco_start [list $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment] {M2 0.5 M3 0.35}]
set reach [ord::microns_to_dbu $eco_clock_reach_um]
set mended {}
foreach candidate $candidates {
  lassign $candidate net driver loads dummies slew where
  set inst [$driver getInst]
  set master [$inst getMaster]
  set half_x [expr {[$master getWidth] / 2}]
  set half_y [expr {[$master getHeight] / 2}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set cut [expr {[llength $sorted] / 2}]
  set halves {}
  foreach group [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x - $half_x) + abs($y - $driver_y - $half_y)}]
    lappend halves [list $distance $x $y $group]
  }
  set halves [lsort -real -index 0 $halves]
  lassign [lindex $halves 0] distance x y
  set moved 0.0
  if {$distance > $reach} {
    $inst setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
    $inst setPlacementStatus PLACED
    set dummy_x [expr {$x + $half_x}]
    foreach dummy $dummies {
      $dummy setLocation $dummy_x [expr {$y - $half_y}]
      $dummy setPlacementStatus PLACED
      incr dummy_x [[$dummy getMaster] getWidth]
    }
    set moved [ord::dbu_to_microns $distance]
  }
  lassign [lindex $halves 1] far_distance far_x far_y far_group
  set copy [odb::dbInst_create $block $master "[$inst getName]_eco"]
  set copy_net [odb::dbNet_create $block "[$net getName]_eco"]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $far_group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$far_x - $half_x}] [expr {$far_y - $half_y}]
  $copy setPlacementStatus PLACED
  lappend mended [list [$net getName] $copy_net [[$inst findITerm A] getNet] $slew $where]
  puts [format "eco: %s %.1f ps at %s: %d loads kept by %s (moved %.1f um), %d on %s at %.1f, %.1f um" \
    [$net getName] $slew $where [expr {[llength $loads] - [llength $far_group]}] [$inst getName] $moved \
    [llength $far_group] [$copy getName] [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]]
}

# insert_buffer appends a count to the names it is given, so each cell and
# its net are renamed after.
set hold_index 0
foreach name [lsort [dict keys $hold_pins]] {
  set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $name] \
    -buffer_cell $eco_hold_cell -buffer_name eco_hold_$hold_index -net_name eco_hold_${hold_index}_net]]
  $buffer rename eco_hold_$hold_index
  [[$buffer findITerm Y] getNet] rename eco_hold_${hold_index}_net
  puts [format "eco: eco_hold_%d (%s) ahead of %s, %.1f ps of hold at FF" $hold_index $eco_hold_cell $name [dict get $hold_pins $name]]
  incr hold_index
}

set handle [open $pkx::reports/$eco_stage.rpt w]
puts $handle "stage $eco_stage"
puts $handle "input [file tail $eco_input]"
puts $handle "clock_slew_threshold_ps $eco_clock_slew_ps"
puts $handle "clock_nets_split [llength $mended]"
puts $handle "tile_launched_hold_limit_ps $eco_tile_hold_ps"
puts $handle "tile_launched_hold_cells $hold_index"
dict for {name slack} $hold_pins { puts $handle "tile_launched_hold $name $slack" }
dict for {name setup} $hold_refused { puts $handle "tile_launched_hold_refused $name setup_ps $setup" }
if {![llength $mended] && !$hold_index} {
  # Nothing to mend: the routed database goes on as it is.
  puts $handle "clock_nets_over_threshold 0"
  close $handle
  pkx::save_stage $eco_stage
  file copy -force $spef_before $pkx::block_dir/$eco_stage.spef
  exit 0
}
pkx::eco_finish $eco_stage $before $supply_nets $handle

# ROUTED SLEWS AFTER
# The input net of each split driver has a load more, so it is read too.
read_spef $pkx::block_dir/$eco_stage.spef
set slews_after [pkx::clock_net_slews]
foreach entry $mended {
  lassign $entry name copy_net input_net slew where
  foreach net_name [list $name [$copy_net getName] [$input_net getName]] {
    set before_text "new"
    if {[dict exists $slews_before $net_name]} {
      set before_text [format %.1f [lindex [dict get $slews_before $net_name] 0]]
    }
    lassign [dict get $slews_after $net_name] after at
    puts $handle [format "net %s slew_SS_ps %s -> %.1f at %s" $net_name $before_text $after $at]
  }
}
set worst 0.0
set worst_net ""
dict for {name entry} $slews_after {
  if {[lindex $entry 0] > $worst} {
    set worst [lindex $entry 0]
    set worst_net $name
  }
}
puts $handle [format "worst_clock_net_slew_SS_ps %.1f %s" $worst $worst_net]
puts $handle "stage_seconds [expr {[clock seconds] - $pkx::eco_started}]"
close $handle
