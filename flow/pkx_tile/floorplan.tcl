source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/scan/scan_replace.tcl
source flow/pkx_tile/setup.tcl

# NETLIST
pkx::read_physical
pkx::read_timing SS
read_verilog $pkx::block_dir/1_synth.v
link_design $design
pkx::setup_tools

# OUTLINE
# The core is sized from the cell area with scan flops, with one tap
# for every 25 um of row, at the planned utilization and a 2:1 outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan::twin_name [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set rows [expr {int(ceil($core_width * $aspect_ratio / $row_height))}]
set taps [expr {$rows * (int($core_width / 25.0) + 3)}]
set core_width [expr {sqrt(($cell_area + $taps * $tap_area) / $utilization / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $pkx::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
pkx::create_tracks
repair_tie_fanout -separation 2 [get_lib_pins */$pkx::tie_low/L]

# SCAN FLOPS
scan::replace_flops $scan_enable $pkx::tie_low

# PINS
# Lane l takes its window codes, then its state words with read and write
# bits side by side, then its two scan chains, centred on its strip. Shared
# control sits on both sides of the clock pin at the middle of the edge.
# Pins keep clear of the M5 strap pairs, so that each can leave northwards.
set pin_layer [lindex $pin_layers 0]
set pin_side [lindex $pin_sides 1]
switch -- $pin_side {
  south { set pin_y 0 }
  north { set pin_y $die_height }
  default { pkx::fail "pins: the tile takes its pins on the south or north edge, not $pin_side" }
}
set pin_pitch [expr {$pin_pitch_tracks * 0.048}]
set strip_width [expr {$core_width / $lanes}]
set strap [dict get $strap_width M5]
set strap_pair [expr {2 * $strap + [dict get $strap_spacing M5]}]
set blocked {}
for {set x [expr {$core_margin + [dict get $strap_offset M5] - $strap / 2}]} {$x < $die_width} {set x [expr {$x + [dict get $strap_pitch M5]}]} {
  lappend blocked [list [expr {$x - 0.1}] [expr {$x + $strap_pair + 0.1}]]
}

proc place_pin_row {names start step layer blocked y} {
  set track 0.048
  set x [expr {0.012 + round(($start - 0.012) / $track) * $track}]
  set placed {}
  foreach name $names {
    foreach interval $blocked {
      lassign $interval low high
      if {$x > $low && $x < $high} {
        set x [expr {$step > 0 ? $high : $low}]
        set x [expr {0.012 + ($step > 0 ? ceil(($x - 0.012) / $track) : floor(($x - 0.012) / $track)) * $track}]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    lappend placed $x
    set x [expr {$x + $step}]
  }
  return [list [tcl::mathfunc::min {*}$placed] [tcl::mathfunc::max {*}$placed]]
}

set window_bits [llength [get_ports win_data*]]
set window_rows [expr {$window_bits / (8 * $lanes)}]
set chains_per_lane [expr {$scan_chains / $lanes}]
set extents {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set row 0} {$row < $window_rows} {incr row} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "win_data\[[expr {8 * ($lanes * $row + $lane) + $bit}]\]"
    }
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "st_rd_data\[[expr {32 * $lane + $bit}]\]" "st_wr_data\[[expr {32 * $lane + $bit}]\]"
  }
  for {set chain 0} {$chain < $chains_per_lane} {incr chain} {
    set index [expr {$lane * $chains_per_lane + $chain}]
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  set center [expr {$core_margin + ($lane + 0.5) * $strip_width}]
  set start [expr {$center - ([llength $names] - 1) * $pin_pitch / 2.0}]
  lappend extents [place_pin_row $names $start $pin_pitch $pin_layer $blocked $pin_y]
}

set shared {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $clock_pin} continue
  if {[regexp {^(win_data|st_rd_data|st_wr_data|scan_in|scan_out)\[} $name]} continue
  lappend shared $name
}
set shared [lsort -dictionary $shared]
set half [expr {[llength $shared] / 2}]
set middle [expr {$die_width / 2.0}]
set right [place_pin_row [concat [list $clock_pin] [lrange $shared $half end]] $middle $pin_pitch $pin_layer $blocked $pin_y]
set left [place_pin_row [lreverse [lrange $shared 0 [expr {$half - 1}]]] [expr {$middle - $pin_pitch}] [expr {-$pin_pitch}] $pin_layer $blocked $pin_y]
lappend extents [list [lindex $left 0] [lindex $right 1]]
set extents [lsort -real -index 0 $extents]
for {set index 1} {$index < [llength $extents]} {incr index} {
  if {[lindex $extents $index 0] <= [lindex $extents [expr {$index - 1}] 1]} {
    pkx::fail "pin groups overlap on the $pin_side edge: $extents"
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $pkx::tap_cell -endcap_master $pkx::tap_cell

# CHECKS
pkx::set_wire_models
pkx::read_constraints $sdc $scan_enable
pkx::require_constrained
pkx::report_stage 2_floorplan
pkx::save_stage 2_floorplan
