source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 5_route ""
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
set block [ord::get_db_block]

# ROUTED TIMING
# The routed database is extracted with the sign-off rules, so that the
# repair starts from the misses that sign-off will read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules
pkx::read_tree_constraints $sdc $scan_enable
pkx::timing_summary $pkx::reports/5_2_eco.before.rpt
report_checks -path_delay max -group_path_count 10 -format end > $pkx::reports/5_2_eco.before_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $pkx::reports/5_2_eco.before_paths.rpt

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Only the cells that repair adds or resizes may move. Fill goes first and
# comes back after, as in the global-route stage.
remove_fillers
global_route -start_incremental

# CLOCK SLEW
# The leaves that also carry SRAM clock pins reach them over up to 40 um
# of wire, and sign-off read up to 168 ps of clock slew at TT on them
# (limit 60). Their drivers take the largest tree buffer, and long clock
# wires get repeaters.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_64x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
      }
    }
  }
}
repair_clock_nets

# DATA SLEW AND TIMING
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![$inst isFixed]} {
    set old [dict get $before $name]
    if {[lindex $old 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# FILL
# The gaps are filled again before routing with filler cells alone. Decap
# cells placed anew sat on the existing M1 wires, and the router then
# started from 400,000 violations.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL_ $fill_cells

# REROUTED NETS
# Every net on a cell that is new, resized or moved loses its wires, so
# that the router connects its pins afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
# The rerouted nets may leave a little overflow, which the detailed router
# resolves.
global_route -end_incremental -allow_congestion -congestion_report_file $pkx::reports/5_2_eco.congestion.rpt

# DETAILED ROUTE
set drc_report $pkx::reports/5_2_eco.drc.rpt
detailed_route -verbose 1 -output_drc $drc_report -drc_report_iter_step 10
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations} { pkx::fail "the ECO's detailed route left $violations violations, see $drc_report" }

global_connect
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

pkx::save_stage 5_2_eco
