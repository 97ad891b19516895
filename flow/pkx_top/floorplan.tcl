source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/scan/scan_replace.tcl
source flow/pkx_top/setup.tcl

# NETLIST
pkx::read_physical $macro_lefs
pkx::read_timing SS [dict get $macro_libs SS]
read_verilog $pkx::block_dir/1_synth.v
link_design $design
pkx::setup_tools

# OUTLINE
# The core follows the tile's outline: four tiles a row with their
# channels, the spine between the rows and a strip at each end. Widths are
# kept on a 0.432 um grid, which holds whole sites (0.054 um) and whole M5
# tracks (0.048 um), and heights on the 0.27 um row grid, so that both tile
# rows and the spine start on a row.
set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster pkx_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set x_grid 0.432
set y_grid 0.27
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set margin_x [snap_up $core_margin $x_grid]
set margin_y [snap_up $core_margin $y_grid]
set west_strip [snap_up $west_strip $x_grid]
set east_strip [snap_up $east_strip $x_grid]
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $x_grid]
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$margin_y + [snap_up [expr {$tile_height + $spine_height}] $y_grid]}]
set core_width [expr {$west_strip + 3 * $tile_pitch + $tile_width + $east_strip}]
set core_height [expr {$spine_top + $tile_height - $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$tile_pitch - $tile_width}] [expr {$spine_top - $spine_bottom}]]

initialize_floorplan -site $pkx::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
pkx::create_tracks

# MACROS AND PINS
source flow/pkx_top/macros.tcl
source flow/pkx_top/pins.tcl

# TIE CELLS
# Every tied pin gets its own tie cell. They are left unplaced for the
# global placer, since their first spots are off the rows.
repair_tie_fanout -separation 2 [get_lib_pins */TIELO*/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHI*/H]
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# SCAN FLOPS
scan::replace_flops $scan_enable $pkx::tie_low

# KEEP-OUTS
# The channels between tiles carry the edge pins' wires to the spine, and
# only their ends at the die edge take cells, for the port buffers. Rows
# are cut around the macros first, and those inside a keep-out are removed,
# so that neither taps nor logic land there.
# The north end of the middle channel holds the AXI4-Lite port, whose
# flops, port buffers, hold cells and clock delay buffers overfilled a
# zone of port_zone (r13, r17, r19: DPL-0036 at the first legalization
# after global route), so it takes register_port_zone.
set port_zone [snap_up $port_zone $y_grid]
set register_port_zone [snap_up $register_port_zone $y_grid]
set keepouts {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {[lindex $column_x $column] + $tile_width}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  set north_zone [expr {$column == 1 ? $register_port_zone : $port_zone}]
  foreach {y0 y1} [list [expr {$margin_y + $port_zone}] $spine_bottom \
                        $spine_top [expr {$die_height - $margin_y - $north_zone}]] {
    set keepout [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    odb::dbBlockage_create $block {*}$keepout
    lappend keepouts $keepout
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $pkx::tap_cell -endcap_master $pkx::tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHECKS
pkx::set_wire_models
pkx::read_constraints $sdc
pkx::require_constrained
pkx::report_stage 2_floorplan
pkx::save_stage 2_floorplan
