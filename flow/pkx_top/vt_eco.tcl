source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# VT ECO
# The last hold misses of the routed top are mended without routing: a
# cell on the data path of a missing endpoint takes the regular-Vt (RVT)
# flavour of the same cell, which is slower. The kit's three flavours of
# a cell have the same size and pins; their LEF macros differ only in the
# Vt obstruction layers (LVTN and LVTP against RVTN and RVTP), so every
# wire stays as routed. A swap stands only where setup through the cell
# keeps vt_setup_floor_ps, and the stage stops when no endpoint misses
# vt_hold_target_ps at SS, TT or FF or no cell is left to swap. Setup
# misses are mended the same way the other way round: a cell on the path
# of an endpoint under vt_setup_target_ps takes the next faster flavour
# (RVT to LVT, LVT to SLVT) where hold through it keeps vt_hold_target_ps.
set vt_hold_target_ps 5.0
set vt_setup_floor_ps 15.0
set vt_setup_target_ps 10.0
set vt_rounds 6

# EXTRACTION
# As in the ECO stage: extract_parasitics rewrites the wires of the
# database it runs in, so the SPEF comes from a session of its own and
# this session keeps the router's wires. The input is the clock net ECO's
# database (VT_FROM).
set vt_from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "5_route"}]
set spef $pkx::block_dir/5_2_vt.before.spef
set script $pkx::block_dir/5_2_vt.extract.tcl
set handle [open $script w]
puts $handle "read_db $pkx::block_dir/$vt_from.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules"
puts $handle "write_spef $spef"
close $handle
file delete $spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $pkx::threads $script >@ stdout 2>@ stderr} result]} {
  pkx::fail "extraction of $vt_from.odb: $result"
}
if {![file exists $spef]} { pkx::fail "extraction wrote no $spef" }

# TIMING
# Hold is judged at the three corners that sign-off reads. The SRAM views
# are typical only and serve every corner, as in setup.tcl.
set corners {SS TT FF}
dict set macro_libs TT [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $tile_views/pkx_tile_TT.lib]
pkx::open_stage $vt_from ""
source $pkx::platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [pkx::liberty_files $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
pkx::setup_tools
foreach corner $corners { read_spef -corner $corner $spef }
# The AXI4-Lite inputs keep the flow's margin: sign-off may take another
# register as their reference pin (see the SDC).
set ::env(PKX_REGISTER_HOLD_MARGIN) $register_hold_margin_ps
pkx::read_tree_constraints $sdc $scan_enable

# BUDGET REFERENCES
# The port budgets count from the register that the SDC's at_mean_arrival
# picks as nearest the clock's mean arrival when the SDC is read. A clock
# swap below that register moves every budget with it, so the SDC is read
# again after each clock swap: on r19 a session that read it once judged
# setup +4.4 ps where sign-off, from its own reading, found -3.4 ps. The
# swaps change no wire, so the parasitics stay as read.
proc pkx::read_budgets {} {
  global sdc scan_enable
  array unset ::clock_arrival::chosen
  pkx::read_tree_constraints $sdc $scan_enable
}
proc pkx::budget_references {} {
  set names {}
  foreach key [lsort [array names ::clock_arrival::chosen]] { lappend names [lindex [split $key ,] 1] }
  return $names
}
set references_before [pkx::budget_references]
pkx::timing_summary $pkx::reports/5_2_vt.before.rpt
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# The core clock's tree is balanced first (flow/pkx_top/skew_eco.tcl), so
# that the data swaps below mend setup and hold against the final tree.
source flow/pkx_top/clock_sinks.tcl
source flow/pkx_top/skew_eco.tcl

# The slower flavour of a cell, or "" for a cell that is RVT already or
# has no flavours.
proc pkx::slower_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$master eq "NULL"} { return "" }
  return [$master getName]
}

proc pkx::faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} { return "" }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  return [$master getName]
}

# The endpoints of the paths under a slack, each with the drivers on its
# data path from the endpoint back to the launching register's output,
# by name: path ends lose their graph once a cell changes. An output
# port's slack is the budget's and is left as it is.
proc pkx::endpoint_plan {side limit} {
  set plan {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set end_pin [$path_end pin]
    if {[sta::time_sta_ui [$path_end slack]] >= $limit} continue
    if {[$end_pin is_top_level_port]} continue
    set drivers {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} break
      if {[get_property $pin is_clock]} break
      if {[$pin is_driver]} { lappend drivers [get_full_name $pin] }
    }
    lappend plan [list [get_full_name $end_pin] $drivers]
  }
  return $plan
}

# SWAPS
set swaps {}
set reverted 0
for {set round 0} {$round < $vt_rounds} {incr round} {
  set plan [pkx::endpoint_plan min $vt_hold_target_ps]
  puts "vt eco: hold round $round, [llength $plan] endpoints under $vt_hold_target_ps ps"
  if {![llength $plan]} break
  set changed 0
  foreach entry $plan {
    lassign $entry end_name drivers
    set end_pin [get_pins $end_name]
    foreach name $drivers {
      set slack_now [get_property $end_pin slack_min]
      if {$slack_now >= $vt_hold_target_ps} break
      set pin [get_pins $name]
      set inst [$pin instance]
      set old [get_property $inst ref_name]
      set new [pkx::slower_master $old]
      if {$new eq ""} continue
      replace_cell $inst $new
      set setup_through [get_property $pin slack_max]
      set hold_after [get_property $end_pin slack_min]
      if {$setup_through < $vt_setup_floor_ps || $hold_after <= $slack_now} {
        replace_cell $inst $old
        incr reverted
        continue
      }
      lappend swaps [list [get_full_name $inst] $old $new $end_name $slack_now $hold_after $setup_through]
      incr changed
    }
  }
  if {!$changed} break
}

for {set round 0} {$round < $vt_rounds} {incr round} {
  set plan [pkx::endpoint_plan max $vt_setup_target_ps]
  puts "vt eco: setup round $round, [llength $plan] endpoints under $vt_setup_target_ps ps"
  if {![llength $plan]} break
  set changed 0
  foreach entry $plan {
    lassign $entry end_name drivers
    set end_pin [get_pins $end_name]
    foreach name $drivers {
      set slack_now [get_property $end_pin slack_max]
      if {$slack_now >= $vt_setup_target_ps} break
      set pin [get_pins $name]
      set inst [$pin instance]
      set old [get_property $inst ref_name]
      set new [pkx::faster_master $old]
      if {$new eq ""} continue
      replace_cell $inst $new
      set hold_through [get_property $pin slack_min]
      set setup_after [get_property $end_pin slack_max]
      if {$hold_through < $vt_hold_target_ps || $setup_after <= $slack_now} {
        replace_cell $inst $old
        incr reverted
        continue
      }
      lappend swaps [list [get_full_name $inst] $old $new $end_name $slack_now $setup_after $hold_through]
      incr changed
    }
  }
  if {!$changed} break
}

# SLEW
# Data pins over the Liberty's transition limit (320 ps): r12 left three
# at SS after routing (_22564_/A at 328 ps). The driver of such a pin's
# net takes the next faster flavour, which drives harder, where hold
# through it keeps vt_hold_target_ps; the swap stands only if the pin's
# slew falls. The pins come from the checker's report with the design's
# limit lowered to vt_slew_share of 320 ps, so that pins just under the
# limit count too; the lowered limit lives in this session only.
set vt_slew_share 0.95
set_max_transition [expr {320.0 * $vt_slew_share}] [current_design]
proc pkx::slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_fixed 0
set slew_left {}
for {set round 0} {$round < 3} {incr round} {
  set pins [pkx::slew_pins]
  puts "vt eco: slew round $round, [llength $pins] pins over their limit"
  if {![llength $pins]} break
  set changed 0
  set slew_left {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { lappend slew_left $name; continue }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[$candidate is_driver] && ![$candidate is_top_level_port]} { set driver $candidate }
    }
    if {$driver eq ""} { lappend slew_left $name; continue }
    set inst [$driver instance]
    set old [get_property $inst ref_name]
    set new [pkx::faster_master $old]
    if {$new eq ""} { lappend slew_left $name; continue }
    set slew_now [get_property $pin slew_max]
    replace_cell $inst $new
    set slew_after [get_property $pin slew_max]
    set hold_through [get_property $driver slack_min]
    if {$hold_through < $vt_hold_target_ps || $slew_after >= $slew_now} {
      replace_cell $inst $old
      incr reverted
      lappend slew_left $name
      continue
    }
    lappend swaps [list [get_full_name $inst] $old $new $name $slew_now $slew_after $hold_through]
    incr changed
    incr slew_fixed
  }
  if {!$changed} break
}

set handle [open $pkx::reports/5_2_vt.swaps.tsv w]
puts $handle [join {instance from to endpoint slack_before_ps slack_after_ps other_side_through_ps} \t]
foreach swap $swaps {
  lassign $swap inst old new end before after setup
  puts $handle [join [list $inst $old $new $end [format %.1f $before] [format %.1f $after] [format %.1f $setup]] \t]
}
close $handle

# After replace_cell the session's worst-slack figure can be stale: on r10
# it read -1,218 ps of setup where the path search, and a fresh session
# on the saved database, read +7.8 ps. The figures after the swaps are
# therefore taken from the path search.
proc pkx::path_wns {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
pkx::read_budgets
set setup_after [pkx::path_wns max]
set hold_after [pkx::path_wns min]
report_checks -path_delay min -group_path_count 10 -format end > $pkx::reports/5_2_vt.after_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $pkx::reports/5_2_vt.after_paths.rpt
set hold_remaining [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set setup_remaining [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]

pkx::save_stage 5_2_vt

# SIGN-OFF READINGS
# The figures that sign-off will read come from sessions of one corner
# and one mode each (flow/pkx_top/vt_reading.tcl), side by side.
set readings {}
foreach mode {func shift} {
  foreach corner $corners {
    set out $pkx::reports/5_2_vt.reading_${mode}_$corner.rpt
    file delete $out
    set log $pkx::block_dir/logs/5_2_vt.reading_${mode}_$corner.log
    lappend readings "$mode $corner" $out [open "|env VT_READING_MODE=$mode VT_READING_CORNER=$corner VT_READING_SPEF=$spef VT_READING_OUT=$out openroad -no_init -no_splash -exit -threads 1 flow/pkx_top/vt_reading.tcl >& $log" w]
  }
}
set reading_lines {}
foreach {corner out channel} $readings {
  if {[catch {close $channel} result]} { pkx::fail "reading at $corner: $result (see its log)" }
  if {![file exists $out]} { pkx::fail "reading at $corner wrote no $out" }
  set handle [open $out]
  lappend reading_lines {*}[split [string trim [read $handle]] \n]
  close $handle
}

set handle [open $pkx::reports/5_2_vt.rpt w]
puts $handle "stage 5_2_vt"
puts $handle "cells_swapped [llength $swaps]"
puts $handle "swaps_reverted $reverted"
puts $handle [format "hold_wns_before_ps %.1f" $hold_before]
puts $handle [format "setup_wns_before_ps %.1f" $setup_before]
puts $handle [format "hold_wns_ps %.1f" $hold_after]
puts $handle [format "setup_wns_ps %.1f" $setup_after]
puts $handle "hold_endpoints_below_zero $hold_remaining"
puts $handle "setup_endpoints_below_zero $setup_remaining"
puts $handle "budget_references_before $references_before"
puts $handle "budget_references [pkx::budget_references]"
foreach line $reading_lines { puts $handle $line }
puts $handle "slew_swaps $slew_fixed"
puts $handle "slew_pins_left [llength [pkx::slew_pins]]"
foreach line $skew_summary { puts $handle $line }
close $handle
