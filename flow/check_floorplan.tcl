source flow/lib/slice_check.tcl

set database $::env(CHECK_DB)
set settings_file $::env(CHECK_SETTINGS)
set targets_file $::env(CHECK_TARGETS)
set slices_file [expr {[info exists ::env(CHECK_SLICES)] ? $::env(CHECK_SLICES) : ""}]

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

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# FLOW SETTINGS
foreach name {pin_sides pin_layers max_routing_layer supply_pin_layer scan_chains scan_chain_length} {
  verdict [expr {[setting $name] eq [set target::$name]}] "setting $name" \
    "flow [setting $name], target [set target::$name]"
}
lassign $target::utilization low high
verdict [expr {[setting utilization] >= $low && [setting utilization] <= $high}] "setting utilization" \
  "flow [setting utilization], target $low to $high"
lassign $target::aspect_ratio ratio tolerance
verdict [expr {abs([setting aspect_ratio] - $ratio) <= $tolerance}] "setting aspect_ratio" \
  "flow [setting aspect_ratio], target $ratio"

# OUTLINE AND UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.3f, target %s to %s" $utilization $low $high]
set shape [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($shape - $ratio) <= $tolerance}] "core aspect ratio" \
  [format "%.3f (%.2f x %.2f um), target %s" $shape [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $ratio]

# PINS
proc edge_of {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$term getName]
  set side ""
  foreach {pattern wanted} $target::pin_sides {
    if {[string match $pattern $name]} { set side $wanted; break }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[edge_of $box $die] ne $side} { lappend wrong_side "$name on [edge_of $box $die]" }
      if {[[$box getTechLayer] getName] ni $target::pin_layers} { lappend wrong_layer "$name on [[$box getTechLayer] getName]" }
    }
  }
}
verdict [expr {![llength $wrong_side]}] "pin sides" \
  "[expr {$signal_pins - [llength $wrong_side]}] of $signal_pins on their edge [lrange $wrong_side 0 4]"
verdict [expr {![llength $wrong_layer]}] "pin layers" \
  "[expr {$signal_pins - [llength $wrong_layer]}] of $signal_pins on $target::pin_layers [lrange $wrong_layer 0 4]"

lassign $target::clock_pin clock distance
set term [$block findBTerm $clock]
if {$term eq "NULL"} {
  verdict 0 "clock pin" "no port $clock"
} else {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set edge [edge_of $box $die]
  if {$edge in {south north}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  } else {
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
  }
  verdict [expr {$offset <= $distance}] "clock pin" [format "%s %.3f um from the middle of the %s edge" $clock $offset $edge]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $target::max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] [$layer getName]" }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high "[$term getName] [[$box getTechLayer] getName]" }
    }
  }
}
verdict [expr {![llength $high]}] "routing layers" "nothing above $target::max_routing_layer [lrange [lsort -unique $high] 0 4]"

set supply_layers {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list $target::supply_pin_layer]}] "supply pins" "on [expr {[llength $supply_layers] ? $supply_layers : "nothing"}], target $target::supply_pin_layer"

# MACROS AND HALOS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == $target::macro_count}] "macro count" "[llength $macros], target $target::macro_count"
foreach macro $macros {
  verdict [expr {[$macro getOrient] in $target::macro_orientations}] "macro [$macro getName] orientation" \
    "[$macro getOrient], allowed $target::macro_orientations"
  verdict [expr {[$macro getPlacementStatus] in {FIXED LOCKED FIRM}}] "macro [$macro getName] placement" [$macro getPlacementStatus]
  set box [$macro getBBox]
  set halo [expr {round($target::macro_halo * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
        [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} { incr intruders }
  }
  verdict [expr {$intruders == 0}] "macro [$macro getName] halo" "$intruders cells within $target::macro_halo um"
}

# TAPS
set taps 0
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  incr taps
  if {[$inst getPlacementStatus] ni {FIXED LOCKED}} { incr loose }
}
verdict [expr {$taps > 0 && $loose == 0}] "taps" "$taps taps, $loose not fixed"

# SCAN
set flops 0
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  incr scan_flops
  set net [$si getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_tie_low"} { incr stitched }
}
set share [expr {$flops ? double($scan_flops) / $flops : 0.0}]
verdict [expr {$share >= $target::scan_share}] "scan flops" [format "%d of %d (%.3f), target %s" $scan_flops $flops $share $target::scan_share]
set capacity [expr {$target::scan_chains * $target::scan_chain_length}]
verdict [expr {$scan_flops <= $capacity}] "scan chain capacity" \
  "$scan_flops flops in $target::scan_chains chains of at most $target::scan_chain_length"
if {$stitched == 0} {
  puts "NOTE scan chains: not stitched yet, so chain lengths and domains are not traced"
}

# SLICES
if {$slices_file ne ""} {
  lassign $target::slice_fraction fraction tolerance
  if {![file exists $slices_file]} {
    verdict 0 "slices" "no slice targets $slices_file"
  } else {
    lassign [pkx::slice_fraction $slices_file $tolerance] within total
    set share [expr {$total ? double($within) / $total : 0.0}]
    verdict [expr {$total > 0 && $share >= $fraction}] "slices" \
      [format "%d of %d flops within %s um of their slice (%.3f), target %s" $within $total $tolerance $share $fraction]
  }
}

puts "checked $checked, failed $failures"
if {$failures || !$checked} { exit 1 }
