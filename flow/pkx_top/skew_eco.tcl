# CLOCK SKEW SWAPS (sourced by flow/pkx_top/vt_eco.tcl)
# The skew plan (flow/pkx_top/clock_skew.tcl) balances the core clock's
# tree before routing, from its own estimate, and routing then moves
# the branches again: on r17 the branches without a chain moved by up to
# 12 ps against the plan, and on r18 the detailed router took two clock
# nets on detours that its global route did not have
# (clknet_5_16_0_clk_regs from 175 to 295 um, 33 to 60 ps to its leaves;
# clknet_1_1_1_clk_regs 9 to 22 ps), so that one SRAM clock pin came 50 ps
# past the plan's latest sink. Here the routed tree is balanced once more,
# without routing: a tree cell (buffer, inverter, clock gate or delay
# cell) takes another Vt flavour of the same size and pins, as the Vt ECO
# does for data cells, which moves every sink below it by a few ps while
# every wire stays as routed.
#
# Sinks are the core clock's flops and SRAM clock pins and the tiles'
# flops, as in flat timing: a tile's clock pin stands for its flops, from
# the pin's arrival plus the tile's own earliest and latest insertion at
# the pin's slew (the figures of the skew plan stage, r16's flat reading).
# Round by round, the earliest sink's branch takes a slower flavour at the
# highest cell where no sink below it passes the latest sink of the
# routed tree; when no cell on that branch can, the latest sink's branch
# takes a faster flavour at the highest cell where no sink below it comes
# before the earliest. A swap stands only where the port registers stay
# within skew_port_limit_ps of the core flops' mean, or within
# skew_port_growth_ps of their distance before the swaps (sign-off's
# port skew limit is 50 ps; on r17 this reading gave 45.2 ps where
# sign-off's, from its own mean, gave 39.9 ps), the worst setup slack stays at
# skew_setup_floor_ps or what it was, and the worst hold slack at
# skew_hold_floor_ps or what it was; the Vt ECO's hold and setup passes
# that follow mend the data paths against the new tree. They can't mend a
# path that runs from a tile's output pin straight to a top flop, with no
# top cell on it, and there the tile's fast view reads hold about 11 ps
# better than flat timing (r20's first try: u_spine_column_2.r[254]/D
# from u_tile_5, +10.8 ps at the top, -0.3 ps flat, after a swap had
# moved that flop 4.4 ps later at FF); so at such a flop below the cell
# hold must stay at skew_tile_hold_ps, or what it was. The rounds stop
# once the sinks lie within skew_window_ps or no swap stands.
#
# No swap may take a sink past skew_insertion_cap_ps either, 5 ps under
# the flat insertion limit of 595 ps: in r25 the routed latest sink was
# 614.0 ps, which the swaps then took as their bound, and two swaps on the
# register tree's root chain (delaybuf_39_clk, delaybuf_40_clk) moved every
# register sink about 7.5 ps later, the west leaves to 611 ps among them.
# A swap that makes a branch earlier stands where its latest sink gets no
# later.
set skew_window_ps 95.0
set skew_tile_early_ps 184.0
set skew_tile_late_ps 206.0
set skew_tile_slew_ps 32.0
set skew_tile_slew_gain 0.134
set skew_port_limit_ps 45.0
set skew_port_growth_ps 2.0
set skew_setup_floor_ps 5.0
set skew_hold_floor_ps -8.0
set skew_tile_hold_ps 15.0
set skew_insertion_cap_ps 590.0
set skew_max_swaps 120
set skew_setup_target_ps 10.0
set skew_setup_rounds 6
set skew_port_exclude {clk s_axil_* scan_en}

# The flavour ladder of a cell, slowest last.
proc pkx::skew_flavour {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
  set ladder {SL L R}
  set index [expr {[lsearch $ladder $flavour] + $step}]
  if {$index < 0 || $index > 2} { return "" }
  set next [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $ladder $index]]
  if {$next eq "NULL"} { return "" }
  return [$next getName]
}

# The clock output of a tree cell, or "" for a sink or a dummy load.
proc pkx::skew_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# TREE
# Walks the core clock's tree from its port: for every tree cell its
# sinks below (skew_below), for every sink its pin and the tree cells
# above it, the highest first (skew_above).
set skew_block [ord::get_db_block]
set skew_sinks {}
array unset skew_below
array unset skew_above
array unset skew_kind
array unset skew_cell_above
proc pkx::skew_walk {net above} {
  global skew_sinks skew_below skew_above skew_kind skew_cell_above
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set pin_name $name/[[$iterm getMTerm] getName]
      set kind [expr {[$master getName] eq "pkx_tile" ? "tile" : "sram"}]
    } elseif {[set output [pkx::skew_output $inst]] ne ""} {
      set skew_cell_above($name) $above
      pkx::skew_walk [$output getNet] [concat $above [list $name]]
      continue
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pin_name $name/[[$iterm getMTerm] getName]
      set kind flop
    } else {
      continue
    }
    lappend skew_sinks $pin_name
    set skew_above($pin_name) $above
    set skew_kind($pin_name) $kind
    foreach cell $above { lappend skew_below($cell) $pin_name }
  }
}
set skew_port_net [[$skew_block findBTerm $clock_pin] getNet]
pkx::skew_walk $skew_port_net {}
if {![llength $skew_sinks]} { pkx::fail "skew swaps: no sinks behind $clock_pin" }
array unset skew_pin
foreach name $skew_sinks {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { pkx::fail "skew swaps: no timer pin for $name" }
  set skew_pin($name) $pin
}
set skew_source [get_property [sta::get_port_pin [get_ports $clock_pin]] arrival_max_rise]

# The port registers, as the clock stage counts them (flow/pkx_top/clock.tcl,
# "port registers"): flops on a timed path from an input or to an output
# other than the clocks and the scan enable, in the functional mode.
proc pkx::skew_port_registers {exclude} {
  global scan_enable
  set_case_analysis 0 [get_ports $scan_enable]
  set inputs {}
  foreach port [all_inputs] {
    set skip 0
    foreach pattern $exclude { if {[string match $pattern [get_full_name $port]]} { set skip 1 } }
    if {!$skip} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    set skip 0
    foreach pattern $exclude { if {[string match $pattern [get_full_name $port]]} { set skip 1 } }
    if {!$skip} { lappend outputs $port }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} { dict set registers [get_full_name [$pin instance]] 1 }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin is_clock]} {
        dict set registers [get_full_name [$pin instance]] 1
        break
      }
    }
  }
  unset_case_analysis [get_ports $scan_enable]
  return $registers
}
set skew_port_names [pkx::skew_port_registers $skew_port_exclude]
array unset skew_is_port
set skew_flops {}
foreach name $skew_sinks {
  if {$skew_kind($name) ne "flop"} continue
  lappend skew_flops $name
  set inst_name [get_full_name [$skew_pin($name) instance]]
  if {[dict exists $skew_port_names $inst_name]} { set skew_is_port($name) 1 }
}
# The data pins of the flops that a tile's output pin drives directly.
array unset skew_tile_fed
foreach name $skew_flops {
  set inst [$skew_block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} { pkx::fail "skew swaps: no instance for $name" }
  set fed {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "pkx_tile"} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} { pkx::fail "skew swaps: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]" }
        lappend fed $pin
      }
    }
  }
  if {[llength $fed]} { set skew_tile_fed($name) $fed }
}
puts "skew swaps: [array size skew_tile_fed] flops fed straight from a tile's output"
puts "skew swaps: [llength $skew_sinks] sinks behind $clock_pin ([llength $skew_flops] flops, [array size skew_is_port] port registers), [array size skew_below] tree cells"

# ARRIVALS
# Each sink's earliest and latest arrival (the two differ for a tile).
array unset skew_low
array unset skew_high
proc pkx::skew_read {names} {
  global skew_pin skew_kind skew_low skew_high skew_source
  global skew_tile_early_ps skew_tile_late_ps skew_tile_slew_ps skew_tile_slew_gain
  foreach name $names {
    set arrival [get_property $skew_pin($name) arrival_max_rise]
    if {$arrival eq ""} { pkx::fail "skew swaps: no arrival at $name" }
    set arrival [expr {$arrival - $skew_source}]
    if {$skew_kind($name) eq "tile"} {
      set slew [get_property $skew_pin($name) slew_max_rise]
      set extra [expr {$skew_tile_slew_gain * ($slew - $skew_tile_slew_ps)}]
      set skew_low($name) [expr {$arrival + $skew_tile_early_ps + $extra}]
      set skew_high($name) [expr {$arrival + $skew_tile_late_ps + $extra}]
    } else {
      set skew_low($name) $arrival
      set skew_high($name) $arrival
    }
  }
}

# {earliest sink, its arrival, latest sink, its arrival} over names.
proc pkx::skew_span {names} {
  global skew_low skew_high
  set low 1e9; set high -1e9; set first ""; set last ""
  foreach name $names {
    if {$skew_low($name) < $low} { set low $skew_low($name); set first $name }
    if {$skew_high($name) > $high} { set high $skew_high($name); set last $name }
  }
  return [list $first $low $last $high]
}

# The port registers' largest distance from the core flops' mean; with
# a name, {distance register offset mean}.
proc pkx::skew_port_distance {{detail 0}} {
  global skew_flops skew_is_port skew_low
  set sum 0.0
  foreach name $skew_flops { set sum [expr {$sum + $skew_low($name)}] }
  set mean [expr {$sum / [llength $skew_flops]}]
  set distance 0.0
  set worst ""
  foreach name [array names skew_is_port] {
    set away [expr {abs($skew_low($name) - $mean)}]
    if {$away > $distance} { set distance $away; set worst $name }
  }
  if {$detail} { return [list $distance $worst [expr {$skew_low($worst) - $mean}] $mean] }
  return $distance
}

proc pkx::skew_path_wns {side} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

pkx::skew_read $skew_sinks
lassign [pkx::skew_span $skew_sinks] skew_first skew_earliest skew_last skew_latest
set skew_cap [expr {min($skew_latest, $skew_insertion_cap_ps)}]
set skew_start [list $skew_earliest $skew_latest]
lassign [pkx::skew_port_distance 1] skew_port_start skew_port_worst skew_port_offset skew_core_mean
set skew_port_cap [expr {max($skew_port_limit_ps, $skew_port_start + $skew_port_growth_ps)}]
puts [format "skew swaps: core flops' mean %.1f ps; the farthest port register %s at %+.1f ps from it" \
  $skew_core_mean $skew_port_worst $skew_port_offset]
set skew_setup_start [pkx::skew_path_wns max]
set skew_hold_start [pkx::skew_path_wns min]
set skew_setup_cap [expr {min($skew_setup_floor_ps, $skew_setup_start)}]
set skew_hold_cap [expr {min($skew_hold_floor_ps, $skew_hold_start)}]
puts [format "skew swaps: sinks from %.1f ps (%s) to %.1f ps (%s), %.1f ps; port registers at most %.1f ps from the core mean; setup %.1f ps, hold %.1f ps" \
  $skew_earliest $skew_first $skew_latest $skew_last [expr {$skew_latest - $skew_earliest}] $skew_port_start $skew_setup_start $skew_hold_start]

# One trial: cell takes master; the swap stands if the sink moved the
# wanted way and the bounds hold. Returns 1 if it stands.
proc pkx::skew_try {cell master sink direction earliest} {
  global skew_below skew_low skew_high skew_cap skew_port_cap skew_setup_cap skew_hold_cap skew_swaps
  global skew_tile_fed skew_tile_hold_ps
  set inst [get_cells -quiet $cell]
  if {$inst eq ""} { pkx::fail "skew swaps: no timer cell for $cell" }
  set old [get_property $inst ref_name]
  set names $skew_below($cell)
  set before_low $skew_low($sink)
  set before_high $skew_high($sink)
  foreach name $names { set saved($name) [list $skew_low($name) $skew_high($name)] }
  lassign [pkx::skew_span $names] - - - high_before
  set fed_names {}
  foreach name $names {
    if {[info exists skew_tile_fed($name)]} { lappend fed_names $name }
  }
  foreach name $fed_names {
    foreach pin $skew_tile_fed($name) { set fed_before([get_full_name $pin]) [get_property $pin slack_min] }
  }
  replace_cell $inst $master
  pkx::skew_read $names
  set fed_worst ""
  foreach name $fed_names {
    foreach pin $skew_tile_fed($name) {
      set slack [get_property $pin slack_min]
      set keep [expr {min($skew_tile_hold_ps, $fed_before([get_full_name $pin]))}]
      if {$slack < $keep - 0.05 && ($fed_worst eq "" || $slack < [lindex $fed_worst 1])} {
        set fed_worst [list [get_full_name $pin] $slack]
      }
    }
  }
  lassign [pkx::skew_span $names] - low - high
  set reason ""
  if {$direction > 0 && $skew_low($sink) <= $before_low + 0.2} {
    set reason "sink not later"
  } elseif {$direction < 0 && $skew_high($sink) >= $before_high - 0.2} {
    set reason "sink not earlier"
  } elseif {$high > max($skew_cap, $high_before) + 0.05} {
    set reason [format "a sink at %.1f ps" $high]
  } elseif {$direction < 0 && $low < $earliest - 0.05} {
    set reason [format "a sink at %.1f ps" $low]
  } elseif {$fed_worst ne ""} {
    set reason [format "hold %.1f ps at %s, fed by a tile" [lindex $fed_worst 1] [lindex $fed_worst 0]]
  } elseif {[set distance [pkx::skew_port_distance]] > $skew_port_cap} {
    set reason [format "port registers %.1f ps from the mean" $distance]
  } elseif {[set setup [pkx::skew_path_wns max]] < $skew_setup_cap} {
    set reason [format "setup %.1f ps" $setup]
  } elseif {[set hold [pkx::skew_path_wns min]] < $skew_hold_cap} {
    set reason [format "hold %.1f ps" $hold]
  }
  # The bounds are read once more from the budgets' new references.
  set reread [expr {$reason eq ""}]
  if {$reread} {
    pkx::read_budgets
    if {[set setup [pkx::skew_path_wns max]] < $skew_setup_cap} {
      set reason [format "setup %.1f ps from the new references" $setup]
    } elseif {[set hold [pkx::skew_path_wns min]] < $skew_hold_cap} {
      set reason [format "hold %.1f ps from the new references" $hold]
    }
  }
  if {$reason ne ""} {
    replace_cell $inst $old
    if {$reread} { pkx::read_budgets }
    foreach name $names { lassign $saved($name) skew_low($name) skew_high($name) }
    puts [format "skew swaps: %s %s to %s refused (%s)" $cell $old $master $reason]
    return 0
  }
  lappend skew_swaps [list $cell $old $master $sink $before_low $before_high $skew_low($sink) $skew_high($sink)]
  puts [format "skew swaps: %s %s to %s; %s from %.1f/%.1f to %.1f/%.1f ps; setup %.1f ps, hold %.1f ps, port registers %.1f ps" \
    $cell $old $master $sink $before_low $before_high $skew_low($sink) $skew_high($sink) $setup $hold $distance]
  return 1
}

set skew_swaps {}
set skew_refused [dict create]
for {set round 0} {[llength $skew_swaps] < $skew_max_swaps} {incr round} {
  lassign [pkx::skew_span $skew_sinks] skew_first skew_earliest skew_last skew_latest
  if {$skew_latest - $skew_earliest <= $skew_window_ps} break
  set moved 0
  # The earliest sink's branch, highest cell first.
  foreach cell $skew_above($skew_first) {
    set master [pkx::skew_flavour [get_property [get_cells $cell] ref_name] 1]
    if {$master eq "" || [dict exists $skew_refused "$cell $master"]} continue
    lassign [pkx::skew_span $skew_below($cell)] - - - high
    if {$high + 0.5 > $skew_cap} continue
    if {[pkx::skew_try $cell $master $skew_first 1 $skew_earliest]} { set moved 1; break }
    dict set skew_refused "$cell $master" 1
  }
  if {$moved} continue
  foreach cell $skew_above($skew_last) {
    set master [pkx::skew_flavour [get_property [get_cells $cell] ref_name] -1]
    if {$master eq "" || [dict exists $skew_refused "$cell $master"]} continue
    lassign [pkx::skew_span $skew_below($cell)] - low - -
    if {$low - 0.5 < $skew_earliest} continue
    if {[pkx::skew_try $cell $master $skew_last -1 $skew_earliest]} { set moved 1; break }
    dict set skew_refused "$cell $master" 1
  }
  if {!$moved} break
}

# INSERTION
# While the latest sink stands past skew_insertion_cap_ps, its branch
# takes a faster flavour at the highest cell where no sink below it comes
# before the earliest, under the same bounds. The skew rounds above stop
# at skew_window_ps and leave a late tail that is within the window.
set skew_insertion_swaps 0
while {[llength $skew_swaps] < $skew_max_swaps} {
  lassign [pkx::skew_span $skew_sinks] skew_first skew_earliest skew_last skew_latest
  if {$skew_latest <= $skew_insertion_cap_ps} break
  set moved 0
  foreach cell $skew_above($skew_last) {
    set master [pkx::skew_flavour [get_property [get_cells $cell] ref_name] -1]
    if {$master eq "" || [dict exists $skew_refused "$cell $master"]} continue
    lassign [pkx::skew_span $skew_below($cell)] - low - -
    if {$low - 0.5 < $skew_earliest} continue
    if {[pkx::skew_try $cell $master $skew_last -1 $skew_earliest]} { set moved 1; incr skew_insertion_swaps; break }
    dict set skew_refused "$cell $master" 1
  }
  if {!$moved} break
}

# SETUP
# Setup misses on the core clock whose capture clock can come later: an
# endpoint under skew_setup_target_ps takes a slower flavour at the
# lowest cell above its clock pin (a flop's, a clock gate's or a tile's)
# where no sink below passes the latest sink, under the same bounds as
# above, if the endpoint's setup slack gains and the worst setup slack
# does not fall. r19's clean rebuild left the paths from m_axis_tready to
# the drain's output clock gate at -18.0 ps here, where the Vt ECO's own
# setup pass, with their cells in SLVT already, reached -11.3 ps.
proc pkx::skew_clock_cells {end_pin} {
  global skew_above skew_cell_above skew_kind
  set inst [$end_pin instance]
  set inst_name [get_full_name $inst]
  set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$db_inst eq "NULL"} { set db_inst [[ord::get_db_block] findInst $inst_name] }
  if {$db_inst eq "NULL"} { return {} }
  set name [$db_inst getName]
  if {[info exists skew_cell_above($name)]} { return [lreverse $skew_cell_above($name)] }
  foreach pin_name [list $name/CLK $name/clk] {
    if {[info exists skew_above($pin_name)]} { return [lreverse $skew_above($pin_name)] }
  }
  return {}
}

proc pkx::skew_try_setup {cell master end_pin} {
  global skew_below skew_low skew_high skew_cap skew_port_cap skew_hold_cap skew_swaps
  global skew_tile_fed skew_tile_hold_ps
  set inst [get_cells -quiet $cell]
  if {$inst eq ""} { pkx::fail "skew swaps: no timer cell for $cell" }
  set old [get_property $inst ref_name]
  set names $skew_below($cell)
  foreach name $names { set saved($name) [list $skew_low($name) $skew_high($name)] }
  set fed_names {}
  foreach name $names {
    if {[info exists skew_tile_fed($name)]} { lappend fed_names $name }
  }
  foreach name $fed_names {
    foreach pin $skew_tile_fed($name) { set fed_before([get_full_name $pin]) [get_property $pin slack_min] }
  }
  lassign [pkx::skew_span $names] - - - high_before
  set end_name [get_full_name $end_pin]
  set slack_before [get_property $end_pin slack_max]
  set wns_before [pkx::skew_path_wns max]
  replace_cell $inst $master
  pkx::skew_read $names
  set fed_worst ""
  foreach name $fed_names {
    foreach pin $skew_tile_fed($name) {
      set slack [get_property $pin slack_min]
      set keep [expr {min($skew_tile_hold_ps, $fed_before([get_full_name $pin]))}]
      if {$slack < $keep - 0.05 && ($fed_worst eq "" || $slack < [lindex $fed_worst 1])} {
        set fed_worst [list [get_full_name $pin] $slack]
      }
    }
  }
  lassign [pkx::skew_span $names] - low - high
  set slack_after [get_property [get_pins $end_name] slack_max]
  set reason ""
  if {$slack_after <= $slack_before + 0.5} {
    set reason [format "setup at the endpoint %.1f ps" $slack_after]
  } elseif {$high > max($skew_cap, $high_before) + 0.05} {
    set reason [format "a sink at %.1f ps" $high]
  } elseif {$fed_worst ne ""} {
    set reason [format "hold %.1f ps at %s, fed by a tile" [lindex $fed_worst 1] [lindex $fed_worst 0]]
  } elseif {[set distance [pkx::skew_port_distance]] > $skew_port_cap} {
    set reason [format "port registers %.1f ps from the mean" $distance]
  } elseif {[set setup [pkx::skew_path_wns max]] < $wns_before - 0.05} {
    set reason [format "setup %.1f ps" $setup]
  } elseif {[set hold [pkx::skew_path_wns min]] < $skew_hold_cap} {
    set reason [format "hold %.1f ps" $hold]
  }
  set reread [expr {$reason eq ""}]
  if {$reread} {
    pkx::read_budgets
    if {[set slack_after [get_property [get_pins $end_name] slack_max]] <= $slack_before + 0.5} {
      set reason [format "setup at the endpoint %.1f ps from the new references" $slack_after]
    } elseif {[set setup [pkx::skew_path_wns max]] < $wns_before - 0.05} {
      set reason [format "setup %.1f ps from the new references" $setup]
    } elseif {[set hold [pkx::skew_path_wns min]] < $skew_hold_cap} {
      set reason [format "hold %.1f ps from the new references" $hold]
    }
  }
  if {$reason ne ""} {
    replace_cell $inst $old
    if {$reread} { pkx::read_budgets }
    foreach name $names { lassign $saved($name) skew_low($name) skew_high($name) }
    puts [format "skew swaps: setup at %s: %s %s to %s refused (%s)" $end_name $cell $old $master $reason]
    return 0
  }
  lappend skew_swaps [list $cell $old $master $end_name $slack_before $slack_before $slack_after $slack_after]
  puts [format "skew swaps: setup at %s: %s %s to %s, %.1f to %.1f ps; worst setup %.1f ps, hold %.1f ps, port registers %.1f ps" \
    $end_name $cell $old $master $slack_before $slack_after $setup $hold $distance]
  return 1
}

set skew_setup_swaps 0
set skew_setup_refused [dict create]
for {set round 0} {$round < $skew_setup_rounds && [llength $skew_swaps] < $skew_max_swaps} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_setup_target_ps] {
    set end_pin [$path_end pin]
    if {[$end_pin is_top_level_port]} continue
    if {[sta::time_sta_ui [$path_end slack]] >= $skew_setup_target_ps} continue
    lappend ends [get_full_name $end_pin]
  }
  puts "skew swaps: setup round $round, [llength $ends] endpoints under $skew_setup_target_ps ps"
  if {![llength $ends]} break
  set moved 0
  foreach end_name $ends {
    set end_pin [get_pins $end_name]
    if {[get_property $end_pin slack_max] >= $skew_setup_target_ps} continue
    foreach cell [pkx::skew_clock_cells $end_pin] {
      set master [pkx::skew_flavour [get_property [get_cells $cell] ref_name] 1]
      if {$master eq "" || [dict exists $skew_setup_refused "$cell $master $end_name"]} continue
      lassign [pkx::skew_span $skew_below($cell)] - - - high
      if {$high + 0.5 > $skew_cap} continue
      if {[pkx::skew_try_setup $cell $master $end_pin]} { incr moved; incr skew_setup_swaps; break }
      dict set skew_setup_refused "$cell $master $end_name" 1
    }
  }
  if {!$moved} break
}

pkx::skew_read $skew_sinks
lassign [pkx::skew_span $skew_sinks] skew_first skew_earliest skew_last skew_latest
set skew_port_end [pkx::skew_port_distance]
puts [format "skew swaps: %d swaps; sinks from %.1f ps (%s) to %.1f ps (%s), %.1f ps (before %.1f ps); port registers at most %.1f ps from the core mean (before %.1f ps)" \
  [llength $skew_swaps] $skew_earliest $skew_first $skew_latest $skew_last [expr {$skew_latest - $skew_earliest}] \
  [expr {[lindex $skew_start 1] - [lindex $skew_start 0]}] $skew_port_end $skew_port_start]
set handle [open $pkx::reports/5_2_vt.skew_swaps.tsv w]
puts $handle [join {cell from to sink low_before_ps high_before_ps low_after_ps high_after_ps} \t]
foreach swap $skew_swaps {
  lassign $swap cell old new sink b_low b_high a_low a_high
  puts $handle [join [list $cell $old $new $sink [format %.1f $b_low] [format %.1f $b_high] [format %.1f $a_low] [format %.1f $a_high]] \t]
}
close $handle
set skew_summary [list \
  [format "skew_swaps %d" [llength $skew_swaps]] \
  [format "skew_setup_swaps %d" $skew_setup_swaps] \
  [format "skew_insertion_swaps %d" $skew_insertion_swaps] \
  [format "skew_before_ps %.1f" [expr {[lindex $skew_start 1] - [lindex $skew_start 0]}]] \
  [format "skew_earliest_before_ps %.1f" [lindex $skew_start 0]] \
  [format "skew_latest_before_ps %.1f" [lindex $skew_start 1]] \
  [format "skew_ps %.1f" [expr {$skew_latest - $skew_earliest}]] \
  [format "skew_earliest_ps %.1f" $skew_earliest] \
  [format "skew_latest_ps %.1f" $skew_latest] \
  [format "skew_port_distance_before_ps %.1f" $skew_port_start] \
  [format "skew_port_distance_ps %.1f" $skew_port_end]]
