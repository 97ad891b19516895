# LATE SUBTREES (sourced by flow/pkx_top/tree_eco.tcl)
# The flat insertion limit is 595 ps from the clk port to every sink. r25's
# routed top read 613.6 ps: 504 sinks were over it, none of them in a tile.
# They hang on a few subtrees whose input pin arrives late through a long
# wire: the clock gate of g_line_buffer[3]'s read data 55 ps behind
# delaybuf_18_clk over 62 um, the west leaves of the register tree 34 ps
# behind wire8098 over 82 um, the gated trees of the spine columns' south
# windows and row registers, and some SRAM clock buffers. The register
# tree's mean is held at the tiles' (about 555 ps) for the paths between
# spine and tile, so the late tail can't be met by moving the whole tree.
#
# Each such subtree's input pin is hung instead on an earlier net of the
# same tree branch (behind the same clock gate, or behind none) whose
# driver or a load stands near the pin. The gain is the pin's arrival now
# less the new net's driver output arrival, its worst wire delay today and
# a wire estimate to the pin. A move is taken when that gain brings the
# subtree's latest sink to the target, leaves its earliest above the
# earliest sink of the top (so the skew does not grow) and stays inside
# the setup slack of every register under it, less a guard. The highest
# pin on a late sink's path that can be moved is taken, so that one move
# serves a whole subtree, up to a number of sinks: a move of half the
# register tree would take its port registers away from the core flops'
# mean, which sign-off's port skew bounds. Nets that reach a tile's clock pin are left
# alone as parents and as subtrees, since the tiles' arrivals are
# balanced by the clock stage and the skew plan.

namespace eval pkx::rehang {
  variable arrivals [dict create]
  variable below [dict create]
  variable branch [dict create]
}

proc pkx::rehang::sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "pkx_tile"} { return tile }
    if {$pin in {clk rclk wclk}} { return sram }
    return ""
  }
  if {[string match ICG* [$master getName]]} { return [expr {$pin eq "CLK" ? "gate" : ""}] }
  if {[$master isSequential]} { return [expr {$pin eq "CLK" ? "flop" : ""}] }
  if {[string match BUF* [$master getName]] && $pin eq "A"} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { return buffer }
  }
  return ""
}

proc pkx::rehang::pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pkx::rehang::arrival {iterm} {
  variable arrivals
  set name [pin_name $iterm]
  if {![dict exists $arrivals $name]} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} { pkx::fail "rehang: no arrival at $name" }
    dict set arrivals $name [expr {$value - $::pkx::rehang::source}]
  }
  return [dict get $arrivals $name]
}

proc pkx::rehang::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pkx::rehang::output_net {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm [expr {[sink_kind $iterm] eq "gate" ? "GCLK" : "Y"}]]
  if {$output eq "NULL"} { return "NULL" }
  return [$output getNet]
}

# The worst setup slack at SS at the data inputs of a register or SRAM.
proc pkx::rehang::setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Below a net: {latest earliest tile setup count}, the latest and earliest
# sink arrival, whether a tile's clock pin is there, the worst setup slack
# at the sinks' data inputs, and the number of sinks.
proc pkx::rehang::below_net {net} {
  variable below
  set name [$net getName]
  if {[dict exists $below $name]} { return [dict get $below $name] }
  set latest -1e9
  set earliest 1e9
  set tile 0
  set setup 1e9
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [below_pin $iterm] late early at_tile slack sinks
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set tile [expr {$tile || $at_tile}]
    set setup [expr {min($setup, $slack)}]
    incr count $sinks
  }
  dict set below $name [list $latest $earliest $tile $setup $count]
  return [list $latest $earliest $tile $setup $count]
}

proc pkx::rehang::below_pin {iterm} {
  set kind [sink_kind $iterm]
  switch -- $kind {
    flop - sram {
      set arrival [arrival $iterm]
      return [list $arrival $arrival 0 [setup_slack [$iterm getInst]] 1]
    }
    tile { return [list -1e9 1e9 1 1e9 0] }
    buffer - gate {
      set net [output_net $iterm]
      if {$net eq "NULL"} { return [list -1e9 1e9 0 1e9 0] }
      return [below_net $net]
    }
  }
  return [list -1e9 1e9 0 1e9 0]
}

# The clock gate above a net, or the port, as the net's branch.
proc pkx::rehang::branch_of {net} {
  variable branch
  set name [$net getName]
  if {[dict exists $branch $name]} { return [dict get $branch $name] }
  if {[llength [$net getBTerms]]} {
    set result port:[[lindex [$net getBTerms] 0] getName]
  } else {
    set drive [driver $net]
    if {$drive eq ""} {
      set result none
    } else {
      set inst [$drive getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set result gate:[$inst getName]
      } else {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          set result none
        } else {
          set result [branch_of [$input getNet]]
        }
      }
    }
  }
  dict set branch $name $result
  return $result
}

proc pkx::rehang::centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The plan: a list of {pin net gain latest earliest setup}, with the
# latest and the earliest sink before.
proc pkx::rehang::plan {clock_port target_ps reach_um sink_reach_um guard_ps ps_per_um window_ps max_sinks max_loads max_added max_moves} {
  variable arrivals
  variable below
  variable branch
  set arrivals [dict create]
  set below [dict create]
  set branch [dict create]
  variable source [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
  set block [ord::get_db_block]

  # Sinks of the port's tree at the top, and the earliest of them.
  set sinks {}
  set floor 1e9
  set latest_before -1e9
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      if {[sink_kind $iterm] ni {flop sram}} continue
      if {![string match port:$clock_port [branch_root [$iterm getNet]]]} continue
      set arrival [arrival $iterm]
      set floor [expr {min($floor, $arrival)}]
      set latest_before [expr {max($latest_before, $arrival)}]
      lappend sinks [list $iterm $arrival]
    }
  }
  if {![llength $sinks]} { pkx::fail "rehang: no sink of $clock_port" }

  # Parents that may take a load: tree nets behind a buffer (a clock
  # gate's output is left, since the kit's ICGx1 drives little), on no
  # port, reaching no tile, with room for a load.
  set parents [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set drive [driver $net]
    if {$drive eq ""} continue
    if {[sink_kind_of_driver $drive] ne "buffer"} continue
    lassign [below_net $net] late early tile
    if {$tile} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $max_loads} continue
    set out [arrival_out $drive]
    set wire 0.0
    set points [list [centre $drive]]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set wire [expr {max($wire, [arrival $iterm] - $out)}]
      lappend points [centre $iterm]
      if {[sink_kind $iterm] in {buffer gate}} { set leaf 0 }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    dict lappend parents [branch_of $net],$leaf [list $net $out $wire $points $loads $box]
  }

  set tree_reach [ord::microns_to_dbu $reach_um]
  set sink_reach [ord::microns_to_dbu $sink_reach_um]
  set done [dict create]
  set tried [dict create]
  set moves {}
  set load_count [dict create]
  foreach sink [lsort -real -decreasing -index 1 $sinks] {
    lassign $sink iterm arrival
    if {$arrival <= $target_ps} break
    if {[llength $moves] >= $max_moves} break
    # The path from the sink up to the port, highest pin first.
    set path {}
    set pin $iterm
    while 1 {
      if {[dict exists $done [pin_name $pin]]} { set path {}; break }
      set path [linsert $path 0 $pin]
      set drive [driver [$pin getNet]]
      if {$drive eq "" || [llength [[$pin getNet] getBTerms]]} break
      set input [[$drive getInst] findITerm [expr {[string match ICG* [[[$drive getInst] getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set pin $input
    }
    if {![llength $path]} continue
    set chosen ""
    foreach pin $path {
      set net [$pin getNet]
      if {[dict exists $tried [pin_name $pin]]} continue
      dict set tried [pin_name $pin] 1
      lassign [below_pin $pin] late early tile setup count
      if {$tile || $late <= $target_ps || $count > $max_sinks} continue
      set need [expr {$late - $target_ps}]
      set room [expr {min($early - $floor, $setup - $guard_ps, $need + $window_ps)}]
      if {$room < $need} continue
      set at [arrival $pin]
      set sink_pin [expr {[sink_kind $pin] in {flop sram}}]
      set key [branch_of $net],$sink_pin
      set reach [expr {$sink_pin ? $sink_reach : $tree_reach}]
      lassign [centre $pin] px py
      set best ""
      set same {}
      if {[dict exists $parents $key]} { set same [dict get $parents $key] }
      foreach parent $same {
        lassign $parent candidate out wire points loads box
        if {$candidate eq $net} continue
        lassign $box x0 y0 x1 y1
        if {$px < $x0 - $reach || $px > $x1 + $reach || $py < $y0 - $reach || $py > $y1 + $reach} continue
        if {[dict exists $load_count [$candidate getName]]} {
          set added [dict get $load_count [$candidate getName]]
          if {$added >= $max_added || $loads + $added >= $max_loads} continue
        }
        set distance 1e12
        foreach point $points {
          lassign $point x y
          set distance [expr {min($distance, abs($x - $px) + abs($y - $py))}]
        }
        if {$distance > $reach} continue
        set gain [expr {$at - $out - $wire - $ps_per_um * [ord::dbu_to_microns $distance] - 2.0}]
        if {$gain < $need || $gain > $room} continue
        if {$best eq "" || $gain < [lindex $best 1]} { set best [list $candidate $gain] }
      }
      if {$best ne ""} {
        set chosen [list $pin {*}$best $late $early $setup]
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "eco rehang: %s at %.1f ps: no earlier net within reach on its path" [pin_name $iterm] $arrival]
      continue
    }
    lassign $chosen pin candidate gain late early setup
    dict set done [pin_name $pin] 1
    dict incr load_count [$candidate getName]
    lappend moves $chosen
    puts [format "eco rehang: %s (latest %.1f, earliest %.1f, setup %.1f ps) from %s to %s, gain %.1f ps estimated" \
      [pin_name $pin] $late $early $setup [[$pin getNet] getName] [$candidate getName] $gain]
  }
  return [list $moves $latest_before $floor]
}

proc pkx::rehang::branch_root {net} {
  set result [branch_of $net]
  set depth 0
  while {[string match gate:* $result] && $depth < 16} {
    set gate [[ord::get_db_block] findInst [string range $result 5 end]]
    set result [branch_of [[$gate findITerm CLK] getNet]]
    incr depth
  }
  return $result
}

proc pkx::rehang::sink_kind_of_driver {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "GCLK"} { return gate }
  if {[string match BUF* $name] && [[$iterm getMTerm] getName] eq "Y"} { return buffer }
  return ""
}

proc pkx::rehang::arrival_out {iterm} {
  return [arrival $iterm]
}

# The latest sink of the port's tree at the top after the edits, and the
# count over the target, with the arrivals read again.
proc pkx::rehang::latest {clock_port target_ps} {
  variable arrivals
  variable branch
  set arrivals [dict create]
  set branch [dict create]
  variable source [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
  set latest -1e9
  set where ""
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      if {[sink_kind $iterm] ni {flop sram}} continue
      if {![string match port:$clock_port [branch_root [$iterm getNet]]]} continue
      set arrival [arrival $iterm]
      if {$arrival > $target_ps} { incr over }
      if {$arrival > $latest} { set latest $arrival; set where [pin_name $iterm] }
    }
  }
  return [list $latest $where $over]
}
