source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# ONE-CORNER READING (run by flow/pkx_top/vt_eco.tcl)
# The Vt ECO works with three corners loaded, where the SDC's
# at_mean_arrival takes the register nearest the mean at every corner at
# once as the port budgets' reference. Sign-off loads one corner a run and
# takes that corner's nearest register, which on r19's route moved the
# budgets by 2.8 ps at SS (u_spine_column_3.r[19] against u_drain.r[34]).
# The stage's last reading is therefore made here, as sign-off reads:
# one corner and one mode a session, the shift enable held by the mode,
# and the AXI4-Lite inputs' budgets as written, without the flow's hold
# margin.
set corner $::env(VT_READING_CORNER)
set mode $::env(VT_READING_MODE)
set spef $::env(VT_READING_SPEF)
set out $::env(VT_READING_OUT)
dict set macro_libs TT [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $tile_views/pkx_tile_TT.lib]

pkx::open_stage 5_2_vt ""
source $pkx::platform/liberty_suppressions.tcl
foreach lib [concat [pkx::liberty_files $corner] [dict get $macro_libs $corner]] { read_liberty $lib }
pkx::setup_tools
read_spef $spef
unset -nocomplain ::env(PKX_REGISTER_HOLD_MARGIN)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
pkx::read_constraints $sdc

# The kit's clock gates time CLK to GCLK under conditions on SE, and with
# scan_en held high OpenSTA finds no arrival at any gated clock, so that
# every gated flop drops out of the shift mode; sign-off reads its own
# copy of the libraries without those conditions. The gates' SE pins are
# held low in the shift mode, which leaves the clock arcs as in the
# functional mode.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

proc pkx::reading_wns {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { pkx::fail "reading at $::corner, $::mode: no $side path" }
  return $worst
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] { lappend references [lindex [split $key ,] 1] }
set handle [open $out.partial w]
set tag ${mode}_$corner
puts $handle [format "setup_wns_ps_%s %.1f" $tag [pkx::reading_wns max]]
puts $handle [format "hold_wns_ps_%s %.1f" $tag [pkx::reading_wns min]]
puts $handle "setup_endpoints_below_zero_$tag [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
puts $handle "hold_endpoints_below_zero_$tag [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
puts $handle "budget_references_$tag $references"
close $handle
report_checks -path_delay max -group_path_count 5 -format end > $out.paths
report_checks -path_delay min -group_path_count 5 -format end >> $out.paths
file rename -force $out.partial $out
