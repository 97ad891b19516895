source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl
source flow/pkx_top/hold_cells.tcl

pkx::open_stage 4_cts ""

# MIRRORING
# optimize_mirroring run in the tree repair's session, after its timing
# repair, did not repeat: on the same 4_2_skew.odb it mirrored 16,904
# instances in r24 and in two later runs and 16,903 in r24b and in r26's
# clean clone, so that 4_cts.odb differed. Run in a fresh session on the
# repaired database it mirrored 16,904 three times out of three and gave
# r24's 4_cts.odb byte for byte (runs/r26_tree_eco.rst). It therefore runs
# here, first, on the database as read, before the hold cells are kept
# and the clock tree is made FIRM.
optimize_mirroring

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
set ::env(PKX_REGISTER_HOLD_MARGIN) $register_hold_margin_ps
pkx::read_tree_constraints $sdc $scan_enable
pkx::keep_hold_cells

# LEGALIZATION
# The AXI4-Lite ports sit at the north end of the channel between tiles 2
# and 4, where the strip beside the channel's hard blockage (10.15 by 8.1
# um) holds their port buffers, AXI4-Lite flops, about 90 hold cells and
# the register clock's delay buffers. In r13 the first legalization after
# repair found no site there for the clock tree's BUFx24
# delaybuf_1_s_axil_aclk (DPL-0036). The clock tree's buffers, inverters
# and dummy loads are FIRM through this stage, so that legalization moves
# the new cells around them and the tree keeps the balance of the clock
# stage. Should a cell still find no site within the legalizer's reach
# (500 sites by 100 rows, 27 by 27 um), it runs again with legal_reach
# (um, across and up or down), which reaches past the channel's 57 um
# blockage, and the log says so.
set legal_reach {27 100}
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      $inst setPlacementStatus FIRM
      break
    }
  }
}
puts "legalization: [llength $clock_cells] clock tree cells FIRM"

proc pkx::legalize {} {
  if {![catch {detailed_placement} result]} return
  puts "legalization: $result; again with a reach of $::legal_reach um"
  detailed_placement -max_displacement $::legal_reach
}

# GLOBAL ROUTE
# M2 and M3 keep more room for pin access at the SRAM edges and in the
# channels, where the cells of the spine are densest.
foreach {layer adjustment} {M2 0.5 M3 0.35} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $pkx::reports/5_1_groute.congestion.rpt

# Electrical repair with the hold cells kept. A net whose loads it would
# split can have a kept hold cell among them, and repair_design then stops
# with RSZ-3006 (r24: hold19195/A on _04983_ in the second pass); it then
# runs again with the hold cells free.
proc pkx::repair_electrical {} {
  if {![catch {repair_design -slew_margin 20 -cap_margin 20} result]} return
  if {![string match *RSZ-3006* $result]} { pkx::fail "repair_design: $result" }
  puts "repair_design: $result; again with the hold cells free"
  pkx::release_hold_cells
  repair_design -slew_margin 20 -cap_margin 20
  pkx::keep_hold_cells
}

# REPAIR
# Fanout limit, margins and hold cells as after the clock tree. Long wires
# got their repeaters then: with a wire length limit here, repair_design
# ran for over 15 minutes on global-route parasitics without finishing
# its first pass.
estimate_parasitics -global_routing
set_max_fanout 32 [current_design]
pkx::repair_electrical
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
pkx::release_hold_cells
repair_timing -hold -hold_margin 20
pkx::keep_hold_cells

# Setup repair removes and resizes buffers without looking at slew, and
# the drain entries behind the return multiplexer then read 468 ps at
# sign-off (r09, limit 320). Electrical repair runs once more after it.
pkx::repair_electrical
global_route -start_incremental
pkx::legalize
global_route -end_incremental -congestion_report_file $pkx::reports/5_1_groute.repair_congestion.rpt

# SECOND PASS
# Legalization and the rerouted nets moved slack by up to 90 ps against the
# repair's own figures (r09: hold +19.6 ps after repair and -18.9 ps after
# legalization; r10: setup -14.7 ps and -101.5 ps), so setup and hold are
# repaired again on the legal placement.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
pkx::release_hold_cells
repair_timing -hold -hold_margin 20
pkx::keep_hold_cells
pkx::repair_electrical
global_route -start_incremental
pkx::legalize
global_route -end_incremental -congestion_report_file $pkx::reports/5_1_groute.hold_congestion.rpt

# FILL
# As in the tile: rows are filled before detailed routing, each flavour
# with its own fill.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL_ $fill_cells
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
pkx::release_hold_cells
foreach inst $clock_cells { $inst setPlacementStatus PLACED }
global_connect
estimate_parasitics -global_routing
pkx::require_constrained
pkx::timing_summary $pkx::reports/5_1_groute.timing.rpt
pkx::report_stage 5_1_groute
pkx::save_stage 5_1_groute
