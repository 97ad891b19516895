source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 3_place ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc

# GLOBAL ROUTE
# This is a trial route of the placed design, to judge the spine before
# the clock tree exists, so the clock nets are left out.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -skip_large_fanout_nets 1000 \
  -congestion_report_file $pkx::reports/3_groute.congestion.rpt

# SPINE CUTS
# Every east-west signal of the spine crosses each vertical cut between
# the tile rows. A net counts once a layer at a cut if one of its guides on
# that layer spans the cut. Capacity is the layer's tracks over the spine's
# height less the SRAMs' M1 to M4 obstructions at the cut, before the
# global router's layer adjustment.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spine_bottom 0
set spine_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pkx_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

set cut_layers {M2 M4 M6}
set events [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set spans [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $cut_layers} continue
    set box [$guide getBox]
    if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
    dict lappend spans $layer [list [$box xMin] [$box xMax]]
  }
  dict for {layer intervals} $spans {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach interval $merged {
      dict lappend events $layer [list [lindex $interval 0] 1] [list [lindex $interval 1] -1]
    }
  }
}

set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram7_64x256 fakeregfile_64x64}} {
    lappend sram_boxes [list $master [$inst getBBox]]
  }
}

set core [$block getCoreArea]
set step [ord::microns_to_dbu 1.0]
set cuts {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  lappend cuts $x
}

set usage [dict create]
foreach layer $cut_layers {
  set sorted [lsort -integer -index 0 [expr {[dict exists $events $layer] ? [dict get $events $layer] : {}}]]
  set count 0
  set index 0
  foreach x $cuts {
    while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
      incr count [lindex $sorted $index 1]
      incr index
    }
    dict set usage $layer $x $count
  }
}

set spine_height [expr {$spine_top - $spine_bottom}]
set handle [open $pkx::reports/3_groute.spine.rpt w]
puts $handle [format "spine from %.3f to %.3f um, cuts every 1 um" \
  [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top]]
puts $handle [format "%-10s %-18s %12s %12s %12s %8s" x_um crossing M2 M4 M6 M4+M6]
set worst [dict create]
foreach x $cuts {
  set crossing logic
  set blocked 0
  foreach entry $sram_boxes {
    lassign $entry master box
    if {$x > [$box xMin] && $x < [$box xMax]} {
      set crossing $master
      incr blocked [expr {min([$box yMax], $spine_top) - max([$box yMin], $spine_bottom)}]
    }
  }
  set line [format "%-10.1f %-18s" [ord::dbu_to_microns $x] $crossing]
  set used_sum 0
  set capacity_sum 0
  foreach layer $cut_layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set free [expr {$layer eq "M6" ? $spine_height : $spine_height - $blocked}]
    set capacity [expr {$free / $pitch}]
    set used [dict get $usage $layer $x]
    append line [format " %5d/%-6d" $used $capacity]
    if {$layer ne "M2"} {
      incr used_sum $used
      incr capacity_sum $capacity
    }
  }
  set share [expr {double($used_sum) / $capacity_sum}]
  append line [format " %7.1f%%" [expr {100 * $share}]]
  puts $handle $line
  if {![dict exists $worst $crossing] || $share > [lindex [dict get $worst $crossing] 0]} {
    dict set worst $crossing [list $share $line]
  }
}
puts $handle "\nworst cut by what it crosses"
dict for {crossing entry} $worst {
  puts $handle [lindex $entry 1]
  puts [format "spine: worst cut through %s uses %.1f%% of the M4 and M6 tracks" $crossing [expr {100 * [lindex $entry 0]}]]
}
close $handle

# TIMING
estimate_parasitics -global_routing
pkx::report_stage 3_groute

# PICTURES
gui::show "source flow/pkx_top/congestion_picture.tcl" false
foreach name {3_groute_congestion 3_groute_congestion_M4 3_groute_congestion_M6} {
  if {![file exists $pkx::block_dir/$name.png]} { pkx::fail "picture $name.png was not written" }
}

pkx::save_stage 3_groute
