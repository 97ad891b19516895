source flow/lib/slice_check.tcl

set database $::env(CHECK_DB)
set settings_file $::env(CHECK_SETTINGS)
set targets_file $::env(CHECK_TARGETS)
set slices_file [expr {[info exists ::env(CHECK_SLICES)] ? $::env(CHECK_SLICES) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set chains_required [expr {$stage eq "routed" || ([info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS))}]

namespace eval settings [list source $settings_file]
namespace eval target [list source $targets_file]

set failures 0
set checked 0
proc verdict {ok item detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::settings::$name]} { return "(missing)" }
  return [set ::settings::$name]
}

# A target that the file does not give fails once and returns the empty
# string, so that its items are reported and never skipped.
set missing_targets {}
proc target {name} {
  global missing_targets
  if {![info exists ::target::$name]} {
    if {$name ni $missing_targets} {
      verdict 0 "target $name" "not given in $::targets_file"
      lappend missing_targets $name
    }
    return ""
  }
  return [set ::target::$name]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc examples {items {count 5}} {
  if {![llength $items]} { return "" }
  return " ([join [lrange $items 0 [expr {$count - 1}]] {, }][expr {[llength $items] > $count ? ", ..." : ""}])"
}

if {$stage ni {placed routed}} {
  verdict 0 stage "CHECK_STAGE is $stage, not placed or routed"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
puts "NOTE database $database, $stage stage"

# A tile is held to its outline, clock pin and slices, and the top to its
# tile rows, channels, pin zones and SRAM columns.
set level [target level]
if {$level ni {tile top}} {
  verdict 0 level "targets give level $level, not tile or top"
}

# CELL CLASSES
# Taps and fill are left out of the cell counts. Decaps count as fill.
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    lappend taps $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* $name] && ![string match DECAP* $name]} {
    lappend cells $inst
  }
}

# FLOW SETTINGS
foreach name {pin_sides scan_chains} {
  set wanted [target $name]
  verdict [expr {[setting $name] eq $wanted}] "setting $name" "flow [setting $name], target $wanted"
}
set allowed [target pin_layers]
set outside [lmap layer [setting pin_layers] { if {$layer in $allowed} continue; set layer }]
verdict [expr {[setting pin_layers] ne "(missing)" && ![llength $outside]}] "setting pin_layers" \
  "flow [setting pin_layers], target within $allowed"
set top_layer [$tech findLayer [target max_routing_layer]]
set flow_layer [$tech findLayer [setting max_routing_layer]]
verdict [expr {$top_layer ne "NULL" && $flow_layer ne "NULL" && [$flow_layer getRoutingLevel] <= [$top_layer getRoutingLevel]}] \
  "setting max_routing_layer" "flow [setting max_routing_layer], target [target max_routing_layer] or below"
verdict [expr {[setting supply_pin_layer] in [target supply_pin_layers]}] "setting supply_pin_layer" \
  "flow [setting supply_pin_layer], target [target supply_pin_layers]"
set length_limit [target scan_chain_length]
verdict [expr {[string is double -strict [setting scan_chain_length]] && [setting scan_chain_length] <= $length_limit}] \
  "setting scan_chain_length" "flow [setting scan_chain_length], target at most $length_limit"
if {$level eq "top"} {
  set widest [target max_tile_channel]
  verdict [expr {[string is double -strict [setting tile_channel]] && $widest ne "" && [setting tile_channel] <= $widest}] \
    "setting tile_channel" "flow [setting tile_channel] um, target at most $widest um"
}
if {$level eq "tile"} {
  lassign [target aspect_ratio] ratio tolerance
  verdict [expr {$ratio ne "" && [string is double -strict [setting aspect_ratio]] && abs([setting aspect_ratio] - $ratio) <= $tolerance}] \
    "setting aspect_ratio" "flow [setting aspect_ratio], target $ratio"
}

# OUTLINE
lassign [target die_size] width height
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set rounded [list [format %.1f $die_width] [format %.1f $die_height]]
verdict [expr {$width ne "" && $rounded == [list [format %.1f $width] [format %.1f $height]]}] "die size" \
  [format "%.3f x %.3f um, target %s x %s um as rounded in the specification" $die_width $die_height $width $height]
if {$level eq "tile" && $ratio ne ""} {
  set shape [expr {double([$core dy]) / [$core dx]}]
  verdict [expr {abs($shape - $ratio) <= $tolerance}] "core aspect ratio" \
    [format "%.3f (%s x %s um), target %s" $shape [microns [$core dx]] [microns [$core dy]] $ratio]
}

# UTILIZATION
# Everything placed in the core counts, taps, tiles and SRAMs included,
# and fill does not.
lassign [target utilization] share tolerance
set used 0.0
foreach inst [concat $macros $cells $taps] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set detail [format "%.4f (%.0f um2 in a core of %.0f um2)" $utilization \
  [expr {$used / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
# The specification sizes the tile's core at 58% for placement. The top's
# outline follows its tiles, so it has no utilization target. After the
# tree, hold repair and routing the share is reported, not judged.
if {$share eq "none"} {
  puts "NOTE utilization: $detail, the specification sets no target for this level"
} elseif {$stage eq "routed"} {
  puts "NOTE utilization: $detail after routing, the target $share holds the placed database"
} else {
  verdict [expr {$share ne "" && abs($utilization - $share) <= $tolerance}] utilization \
    "$detail, target $share within $tolerance"
}
if {[info exists ::settings::utilization]} {
  verdict [expr {$share ne "" && abs([setting utilization] - $share) <= 1e-6}] "setting utilization" \
    "flow [setting utilization], target $share"
}

# THRESHOLD VOLTAGE
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set limit [target slvt_share]
set slvt_share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 1.0}]
verdict [expr {$limit ne "" && [llength $cells] && $slvt_share <= $limit}] "SLVT share" \
  [format "%d of %d cells (%.4f), target at most %s" $slvt [llength $cells] $slvt_share $limit]

# PINS
proc edge_of {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pattern_value {pairs name} {
  foreach {pattern value} $pairs {
    if {[string match $pattern $name]} { return $value }
  }
  return ""
}
set sides [target pin_sides]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$term getName]
  set side [pattern_value $sides $name]
  set boxes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr boxes
      if {[edge_of $box $die] ne $side} { lappend wrong_side "$name on [edge_of $box $die]" }
      if {[[$box getTechLayer] getName] ni $allowed} { lappend wrong_layer "$name on [[$box getTechLayer] getName]" }
    }
  }
  if {!$boxes} { lappend wrong_side "$name not placed" }
}
verdict [expr {$signal_pins && ![llength $wrong_side]}] "pin sides" \
  "[expr {$signal_pins - [llength $wrong_side]}] of $signal_pins on their edge[examples $wrong_side]"
verdict [expr {$signal_pins && ![llength $wrong_layer]}] "pin layers" \
  "[expr {$signal_pins - [llength $wrong_layer]}] of $signal_pins on $allowed[examples $wrong_layer]"

if {$level eq "tile"} {
  lassign [target clock_pin] clock distance
  set term [$block findBTerm $clock]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    verdict 0 "clock pin" "no placed port $clock"
  } else {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set edge [edge_of $box $die]
    if {$edge in {south north}} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    } else {
      set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    }
    verdict [expr {$offset <= $distance}] "clock pin" [format "%s %.3f um from the middle of the %s edge, target %s um" $clock $offset $edge $distance]
  }
}

# SIGNAL ROUTING
set top_level [expr {$top_layer eq "NULL" ? 0 : [$top_layer getRoutingLevel]}]
set high {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high "[$term getName] [[$box getTechLayer] getName]" }
    }
  }
}
verdict [expr {$top_level && ![llength $high]}] "signal pins below the top routing layer" \
  "[llength $high] above [target max_routing_layer][examples [lsort -unique $high]]"

# Every wire segment and via of a signal net is decoded. Only a routed
# database has them, and there every net with two or more pins must be
# routed.
set decoder [odb::dbWireDecoder]
set routed 0
set unrouted {}
set high {}
set used_levels {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    continue
  }
  incr routed
  $decoder begin $wire
  set highest 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} { set highest [$layer getRoutingLevel] }
  }
  dict incr used_levels $highest
  if {$highest > $top_level} { lappend high [$net getName] }
}
if {$stage eq "routed"} {
  verdict [expr {$routed && ![llength $unrouted]}] "signal nets routed" \
    "$routed routed, [llength $unrouted] with two or more pins and no wire[examples $unrouted]"
  set used_layers [lmap routing_level [lsort -integer [dict keys $used_levels]] { [$tech findRoutingLayer $routing_level] getName }]
  verdict [expr {$routed && $top_level && ![llength $high]}] "signal wires" \
    "$routed nets reach at most [lindex $used_layers end], [llength $high] above [target max_routing_layer][examples $high]"
} elseif {$routed} {
  verdict [expr {$top_level && ![llength $high]}] "signal wires" "[llength $high] of $routed routed nets above [target max_routing_layer][examples $high]"
} else {
  puts "NOTE signal wires: none in a placed database, so wire layers are checked on the routed one"
}

# SUPPLY ROUTING
set supply_top [$tech findLayer [target max_supply_layer]]
set supply_level [expr {$supply_top eq "NULL" ? 0 : [$supply_top getRoutingLevel]}]
set high {}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq "NULL"} continue
      dict set supply_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $supply_level} { lappend high "[$net getName] [$layer getName]" }
    }
  }
}
verdict [expr {$supply_level && [dict size $supply_layers] && ![llength $high]}] "supply wires" \
  "on [lsort [dict keys $supply_layers]], target [target max_supply_layer] or below[examples [lsort -unique $high]]"

set supply_pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
  }
}
set wrong [lmap layer [dict keys $supply_pins] { if {$layer in [target supply_pin_layers]} continue; set layer }]
verdict [expr {[dict size $supply_pins] && ![llength $wrong]}] "supply pins" \
  "on [expr {[dict size $supply_pins] ? [lsort [dict keys $supply_pins]] : "nothing"}], target [target supply_pin_layers]"

# MACROS
set counts [dict create]
foreach macro $macros { dict incr counts [[$macro getMaster] getName] }
set wanted [target macros]
set same [expr {[dict size $counts] == [dict size $wanted]}]
dict for {master count} $wanted {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} { set same 0 }
}
verdict $same "macro count" "[expr {[dict size $counts] ? $counts : "none"}], target [expr {[dict size $wanted] ? $wanted : "none"}]"

set orientations [target macro_orientations]
set turned {}
set loose {}
foreach macro $macros {
  if {[$macro getOrient] ni $orientations} { lappend turned "[$macro getName] [$macro getOrient]" }
  if {[$macro getPlacementStatus] ni {FIXED LOCKED FIRM}} { lappend loose "[$macro getName] [$macro getPlacementStatus]" }
}
if {[llength $macros]} {
  verdict [expr {![llength $turned]}] "macro orientation" \
    "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] in $orientations[examples $turned]"
  verdict [expr {![llength $loose]}] "macro placement" \
    "[expr {[llength $macros] - [llength $loose]}] of [llength $macros] fixed[examples $loose]"
}

# KEEP-OUTS
# Standard cells must stay out of the halo that the flow sets around every
# macro, and out of every hard placement blockage.
set boxes {}
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc intruders {boxes x0 y0 x1 y1} {
  set found {}
  foreach entry $boxes {
    lassign $entry name xmin ymin xmax ymax
    if {$xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $ymin < $y1} { lappend found $name }
  }
  return $found
}
if {[llength $macros]} {
  set halo_setting [setting macro_halo]
  if {![string is double -strict $halo_setting]} {
    verdict 0 "macro halos" "the flow settings give no macro_halo"
  } else {
    set halo [expr {round($halo_setting * $dbu)}]
    set crowded {}
    foreach macro $macros {
      set box [$macro getBBox]
      foreach name [intruders $boxes [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] {
        lappend crowded "$name at [$macro getName]"
      }
    }
    verdict [expr {![llength $crowded]}] "macro halos" \
      "[llength $crowded] cells within $halo_setting um of [llength $macros] macros[examples $crowded 3]"
  }
}
set blockages 0
set crowded {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  incr blockages
  set box [$blockage getBBox]
  foreach name [intruders $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lappend crowded $name }
}
verdict [expr {![llength $crowded]}] "placement blockages" \
  "[llength $crowded] cells inside $blockages blockages[examples $crowded 3]"

# TILES
# The hardened tiles stand in two rows facing the spine. Channels are the
# gaps between neighbours of a row, and the spine is the gap between rows.
if {$level eq "top"} {
  set tiles [dict create]
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq [target tile_master]} { dict set tiles [$macro getName] $macro }
  }
  set misplaced {}
  set rows [dict create]
  foreach {row names} [target tile_rows] {
    set orientation [dict get [target tile_orientations] $row]
    set previous ""
    foreach name $names {
      if {![dict exists $tiles $name]} {
        lappend misplaced "$name missing"
        continue
      }
      set tile [dict get $tiles $name]
      set box [$tile getBBox]
      set above [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
      if {$above != ($row eq "north")} { lappend misplaced "$name not in the $row row" }
      if {[$tile getOrient] ne $orientation} { lappend misplaced "$name [$tile getOrient]" }
      if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMin]} { lappend misplaced "$name west of [$previous getName]" }
      set previous $tile
      dict lappend rows $row $box
    }
  }
  verdict [expr {[dict size $tiles] && ![llength $misplaced]}] "tile rows" \
    "[dict size $tiles] tiles, rows [target tile_rows], orientations [target tile_orientations][examples $misplaced]"

  set channels {}
  set widths {}
  foreach row [dict keys $rows] {
    set row_boxes [dict get $rows $row]
    for {set index 1} {$index < [llength $row_boxes]} {incr index} {
      set west [lindex $row_boxes [expr {$index - 1}]]
      set east [lindex $row_boxes $index]
      lappend channels [list $row [$west xMax] [$east xMin]]
      lappend widths [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    }
  }
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
  set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
  verdict [expr {[llength $widths] && $narrowest > 0 && $widest <= [target max_tile_channel]}] "tile channels" \
    [format "%d channels of %.3f to %.3f um, target at most %s um" [llength $widths] $narrowest $widest [target max_tile_channel]]

  set spine_bottom 0
  set spine_top 0
  if {[dict exists $rows north] && [dict exists $rows south]} {
    set spine_bottom [tcl::mathfunc::max {*}[lmap box [dict get $rows south] { $box yMax }]]
    set spine_top [tcl::mathfunc::min {*}[lmap box [dict get $rows north] { $box yMin }]]
  }
  set spine [expr {($spine_top - $spine_bottom) / double($dbu)}]
  verdict [expr {$spine > 0 && [format %.1f $spine] == [target spine_height]}] "spine height" \
    [format "%.3f um, target %s um as rounded in the specification" $spine [target spine_height]]

  # PIN ZONES
  set north_channels [lsort -integer -index 1 [lmap channel $channels { if {[lindex $channel 0] ne "north"} continue; set channel }]]
  set center [lindex $north_channels [expr {[llength $north_channels] / 2}]]
  set outside {}
  set zoned 0
  foreach term [$block getBTerms] {
    set zone [pattern_value [target pin_zones] [$term getName]]
    if {$zone eq ""} continue
    incr zoned
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -- $zone {
      center_channel { set inside [expr {$x > [lindex $center 1] && $x < [lindex $center 2]}] }
      channel {
        set inside 0
        foreach channel $north_channels {
          if {$x > [lindex $channel 1] && $x < [lindex $channel 2]} { set inside 1 }
        }
      }
      spine { set inside [expr {$y > $spine_bottom && $y < $spine_top}] }
      default { set inside 0 }
    }
    if {!$inside} { lappend outside "[$term getName] outside the $zone" }
  }
  verdict [expr {$zoned && [llength $center] && ![llength $outside]}] "pin zones" \
    "[expr {$zoned - [llength $outside]}] of $zoned pins in their zone[examples $outside]"
}

# SRAM COLUMNS
# No vertical cut through the spine may cross more than one SRAM, so that
# the spine's M4 is blocked by one macro at most.
if {$level eq "top"} {
  set edges {}
  set srams 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] ni [target sram_masters]} continue
    incr srams
    set box [$macro getBBox]
    lappend edges [list [$box xMin] 1 [$macro getName]] [list [$box xMax] -1 [$macro getName]]
  }
  # Ends sort before starts at one x, since abutting macros share no cut.
  set edges [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order == 0} { set order [expr {[lindex $a 1] - [lindex $b 1]}] }
    return [expr {$order < 0 ? -1 : ($order > 0 ? 1 : 0)}]
  }}} $edges]
  set open 0
  set most 0
  set shared {}
  set crossed {}
  foreach edge $edges {
    lassign $edge x step name
    if {$step > 0} {
      if {$open} { lappend shared "$name over [lindex $crossed end] at [microns $x] um" }
      lappend crossed $name
    } else {
      set crossed [lsearch -all -inline -not -exact $crossed $name]
    }
    incr open $step
    set most [expr {max($most, $open)}]
  }
  verdict [expr {$srams && $most <= [target max_srams_per_cut]}] "SRAM x ranges" \
    "$srams SRAMs, at most $most under one vertical cut, target [target max_srams_per_cut][examples $shared 3]"
}

# TAPS
set loose 0
foreach inst $taps {
  if {[$inst getPlacementStatus] ni {FIXED LOCKED}} { incr loose }
}
verdict [expr {[llength $taps] > 0 && $loose == 0}] "taps" "[llength $taps] taps, $loose not fixed"

# SCAN FLOPS
set flops {}
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  lappend flops $inst
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set share [expr {[llength $flops] ? double($scan_flops) / [llength $flops] : 0.0}]
verdict [expr {[llength $flops] && $share >= [target scan_share]}] "scan flops" \
  [format "%d of %d (%.3f), target %s" $scan_flops [llength $flops] $share [target scan_share]]
set capacity [expr {[target scan_chains] * $length_limit}]
verdict [expr {$scan_flops <= $capacity}] "scan chain capacity" \
  "$scan_flops flops in [target scan_chains] chains of at most $length_limit"

# SCAN TRACING
# Buffers, inverters and hold buffers pass a chain on. A chain continues
# from a flop's SI pin through its Q or QN, and through a tile from its
# scan_in pin to the scan_out pin of the same bit.
set passing [dict create]
proc passes {inst} {
  global passing
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $passing $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs }
      if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    dict set passing $name [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $passing $name]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# The scan stops that a net reaches: {flop inst}, {tile iterm} or
# {port bterm}.
proc scan_stops {nets} {
  set stops {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { lappend stops [list tile $iterm] }
      } elseif {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[passes $inst]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $stops
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set gate_clock [$driver findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[passes $driver]} {
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return "unknown ([$driver getName])"
    }
  }
  return unknown
}

# SYNCHRONISER FIRST STAGES
# Both resets are synchronous, and each enters through a register whose D
# is the reset port behind buffers. Those registers are the design's only
# synchroniser stages, and no chain may end on one.
set first_stages [dict create]
set missing {}
foreach port [target reset_ports] {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend missing "no port $port"
    continue
  }
  set nets [list [$term getNet]]
  set found 0
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        dict set first_stages [$inst getName] $port
        incr found
      } elseif {[passes $inst]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  if {!$found} { lappend missing "no register behind $port" }
}
verdict [expr {[llength [target reset_ports]] && ![llength $missing]}] "reset entry registers" \
  "[dict size $first_stages] found behind [target reset_ports][examples [dict keys $first_stages]][examples $missing]"

# CHAINS
set in_ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$term getName]]} continue
  $term getName
}]]
set stitched 0
foreach port $in_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} continue
  foreach stop [scan_stops [list $net]] {
    if {[lindex $stop 0] ne "port"} { incr stitched; break }
  }
}
verdict [expr {[llength $in_ports] == [target scan_ports]}] "scan ports" \
  "[llength $in_ports] scan_in bits, target [target scan_ports]"

if {!$stitched && !$chains_required} {
  puts "NOTE scan chains: not stitched at this stage, so lengths, domains and chain ends are checked on the routed database"
} else {
  set on_chain [dict create]
  set broken {}
  set long {}
  set mixed {}
  set ends {}
  set own_chains 0
  set tile_chains 0
  set longest 0
  set domain_chains [dict create]
  set complete 0
  foreach port $in_ports {
    regexp {\[(\d+)\]} $port -> bit
    set net [[$block findBTerm $port] getNet]
    set stops [expr {$net eq "NULL" ? {} : [scan_stops [list $net]]}]
    set length 0
    set domains [dict create]
    set last ""
    set after "the port"
    set through {}
    while {1} {
      if {[llength $stops] != 1} {
        lappend broken "$port reaches [llength $stops] next stops after $after"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$bit\]"} {
          incr complete
        } else {
          lappend broken "$port ends on [$object getName]"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        set label [expr {$kind eq "tile" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}]
        lappend broken "$port meets $label twice"
        break
      }
      dict set on_chain $object $bit
      if {$kind eq "tile"} {
        set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set inst [$object getInst]
        lappend through "[$inst getName]/[[$object getMTerm] getName]"
        set last ""
        set after "[$inst getName]/$pin"
        set output [$inst findITerm $pin]
        set stops [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [scan_stops [list [$output getNet]]]}]
        continue
      }
      incr length
      dict set domains [clock_domain $object] 1
      set last $object
      set after [$object getName]
      set stops [scan_stops [output_nets $object]]
    }
    if {$length} { incr own_chains }
    if {[llength $through]} { incr tile_chains }
    if {$length && [llength $through]} { lappend mixed "$port passes own flops and [lindex $through 0]" }
    set longest [expr {max($longest, $length)}]
    if {$length > $length_limit} { lappend long "$port $length" }
    if {[dict size $domains] > 1 || [string match unknown* [dict keys $domains]]} { lappend mixed "$port on [dict keys $domains]" }
    if {[dict size $domains] == 1} { dict incr domain_chains [dict keys $domains] }
    if {$last ne "" && [dict exists $first_stages [$last getName]]} { lappend ends "$port ends on [$last getName]" }
  }
  set chained [llength [lsearch -all [dict keys $on_chain] *dbInst*]]
  set unchained [expr {$scan_flops - $chained}]
  verdict [expr {[llength $in_ports] && $complete == [llength $in_ports] && ![llength $broken]}] "scan chains traced" \
    "$complete of [llength $in_ports] reach scan_out of the same bit, $own_chains through own flops, $tile_chains through tiles[examples $broken 3]"
  verdict [expr {$own_chains == [target scan_chains]}] "scan chain count" "$own_chains chains of own flops, target [target scan_chains]"
  verdict [expr {$unchained == 0}] "scan flops stitched" "$chained of $scan_flops on a chain"
  verdict [expr {![llength $long]}] "scan chain length" "longest $longest flops, target at most $length_limit[examples $long]"
  verdict [expr {![llength $mixed]}] "scan chain domains" "chains by domain [expr {[dict size $domain_chains] ? $domain_chains : "none"}], [llength $mixed] with more than one domain or kind[examples $mixed 3]"
  verdict [expr {[dict size $first_stages] && ![llength $ends]}] "scan chain ends" \
    "[llength $ends] chains end on a reset entry register[examples $ends]"
}

# SLICES
if {$level eq "tile"} {
  lassign [target slice_fraction] fraction tolerance
  if {$slices_file eq "" || ![file exists $slices_file]} {
    verdict 0 "slices" "no slice target file [expr {$slices_file eq "" ? "given (CHECK_SLICES)" : $slices_file}]"
  } else {
    lassign [pkx::slice_fraction $slices_file $tolerance] within total
    set share [expr {$total ? double($within) / $total : 0.0}]
    verdict [expr {$total > 0 && $share >= $fraction}] "slices" \
      [format "%d of %d flops within %s um of their slice (%.3f), target %s" $within $total $tolerance $share $fraction]
  }
}

puts "checked $checked, failed $failures"
if {$failures || !$checked} { exit 1 }
