source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/top_fanout.tcl
source flow/scan/scan_stitch.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 2_pdn ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc

# MACRO OUTPUT REGISTERS
# The flop behind each SRAM output pin stands beside the pin edge, in rows
# that follow the pins' order, and is held there through global placement.
# Left free, the placer pulls it toward the logic that it feeds, and the
# SRAM's weak output then drives the long wire (-245 ps at global route).
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set site_width 0.054
set row_height 0.27
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_64x64}} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$flop getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend pins [list [ord::dbu_to_microns [[$iterm getBBox] yMin]] $flop]
      }
    }
  }
  if {![llength $pins]} continue
  set pins [lsort -real -index 0 $pins]
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set span [expr {[lindex $pins end 0] - [lindex $pins 0 0]}]
  set rows [expr {max(1, int($span / $row_height))}]
  set columns [expr {int(ceil([llength $pins] / double($rows)))}]
  set first_row [expr {$core_y + round(([lindex $pins 0 0] - $core_y) / $row_height) * $row_height}]
  set index 0
  foreach entry $pins {
    set flop [lindex $entry 1]
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set pitch [expr {$width + 2 * $site_width}]
    if {$west} {
      set x [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - ($column + 1) * $pitch}]
    } else {
      set x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + $column * $pitch + $site_width}]
    }
    set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$first_row + $row * $row_height}]
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus LOCKED
    lappend held $flop
    incr index
  }
}
puts "macro output registers: [llength $held] held beside their pins"

# GLOBAL PLACEMENT
# The top is sparse, and a moderate density keeps each cluster of logic
# beside the macro and tile pins that it serves. Placement is not timing
# driven: its resizer rebuilds the Steiner trees of the scan tie and shift
# enable nets, which reach every flop, and stalled for over half an hour.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach flop $held { $flop setPlacementStatus PLACED }

# CHAINS
# The chains are stitched before repair. Until then every SI pin hangs on
# one tie net with a pin at each flop, whose Steiner tree the resizer
# rebuilds at every flop that it touches.
scan::stitch_chains $scan_chains $scan_chain_length BUFx2_ASAP7_75t_L $pkx::block_dir/chains.tsv

# SHIFT ENABLE
# The enable is split by location before repair, which then buffers a few
# hundred small nets in place of one with every flop on it.
pkx::split_fanout $scan_enable BUFx4_ASAP7_75t_L $scan_enable_bin

# CHECKS
estimate_parasitics -placement
pkx::require_constrained
pkx::report_stage 3_1_gplace
pkx::save_stage 3_1_gplace
