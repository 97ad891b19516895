source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/hold_cells.tcl

# Hold must keep hold_floor_ps at every mode and corner without the cells
# that the report lets go. Setup paths under setup_watch_ps at SS in the
# functional mode are listed with the hold cells on them.
set hold_floor_ps 5.0
set setup_watch_ps 50.0
set cone_limit 400
set stage 6_final
set output_dir $pkx::reports/hold_cells
file mkdir $output_dir

proc pkx::number {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return [format %.2f $value]
}

# The most that a cell adds to the arrival at its output, early or late,
# over both edges, from the arrivals at its input and output pins.
proc pkx::cell_delay {input output side} {
  set delay ""
  foreach edge {rise fall} {
    set in [get_property $input arrival_${side}_$edge]
    set out [get_property $output arrival_${side}_$edge]
    if {[pkx::number $in] eq "" || [pkx::number $out] eq ""} continue
    set value [expr {$out - $in}]
    if {$delay eq "" || $value > $delay} { set delay $value }
  }
  return $delay
}

if {[info exists ::env(HOLD_REPORT_CORNER)] && $::env(HOLD_REPORT_CORNER) ne ""} {
  # TIMING SESSION
  # One mode and corner a session, as at sign-off, on the final database
  # and its SPEF, with the tile's view for the corner.
  set mode $::env(SIGNOFF_MODE)
  set corner $::env(HOLD_REPORT_CORNER)
  set run ${mode}_$corner
  foreach file [list $pkx::block_dir/$stage.odb $pkx::block_dir/$stage.spef $tile_views/pkx_tile_$corner.lib] {
    if {![file isfile $file]} { pkx::fail "hold cells: no $file" }
  }
  pkx::open_stage $stage ""
  pkx::read_timing $corner [list \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    $tile_views/pkx_tile_$corner.lib]
  pkx::setup_tools
  utl::teeStringBegin
  set status [catch {read_spef $pkx::block_dir/$stage.spef} result]
  set messages [utl::teeStringEnd]
  if {$status} { pkx::fail "hold cells: reading the SPEF: $result" }
  set warnings [regexp -all -inline -line {^\[WARNING.*$} $messages]
  if {[llength $warnings]} { pkx::fail "hold cells: [llength $warnings] SPEF warnings, first [lindex $warnings 0]" }
  set ::clock_tree_built 1
  pkx::read_constraints $sdc

  # The kit's clock gates time CLK to GCLK under when conditions on SE,
  # and with scan_en held high OpenSTA finds no arrival at any GCLK, so
  # every gated flop drops out of the shift mode. The gates' SE pins are
  # therefore held low in the shift mode, which leaves the clock arcs as
  # in the functional mode. On r19 the shift mode then read hold at 3.5
  # ps at FF and 18.0 ps at SS, against 3.5 ps and 18.4 ps at sign-off.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "hold cells: %s setup %.1f ps, hold %.1f ps" $run $setup_wns $hold_wns]

  # Every hold cell: slack through its output, and its own delay
  set cells [pkx::hold_cells]
  if {![llength $cells]} { pkx::fail "hold cells: no hold cell in $stage" }
  set handle [open $output_dir/$run.tsv w]
  puts $handle [join {cell master hold_slack_ps early_delay_ps setup_slack_ps late_delay_ps} \t]
  set untimed 0
  foreach inst $cells {
    set name [$inst getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set hold [pkx::number [get_property $output slack_min]]
    set early [pkx::number [pkx::cell_delay $input $output min]]
    set setup [pkx::number [get_property $output slack_max]]
    set late [pkx::number [pkx::cell_delay $input $output max]]
    if {$hold eq "" || $early eq ""} { incr untimed }
    puts $handle [join [list $name [[$inst getMaster] getName] $hold $early $setup [pkx::number $late]] \t]
  }
  close $handle

  # Setup paths near the limit, with the hold cells on them
  set handle [open $output_dir/$run.paths.tsv w]
  puts $handle [join {endpoint startpoint slack_ps hold_cells} \t]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_watch_ps] {
    set held {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || [$pin is_top_level_port]} continue
      set cell [get_full_name $inst]
      if {[get_property $pin direction] eq "output" && ([string match hold* $cell] || [string match HB* [get_property $inst ref_name]])} {
        lappend held $cell
      }
    }
    puts $handle [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [pkx::number [get_property $path slack]] [join $held ,]] \t]
  }
  close $handle

  set handle [open $output_dir/$run.summary w]
  puts $handle "setup_wns_ps [pkx::number $setup_wns]"
  puts $handle "hold_wns_ps [pkx::number $hold_wns]"
  puts $handle "hold_cells [llength $cells]"
  puts $handle "untimed_cells $untimed"
  close $handle
  exit 0
}

# SUMMARY
# The timing sessions' tables are joined here. A cell could go when,
# in every session, the hold slack through it less its early delay and
# the early delays of every other cell let go in its cones keeps
# hold_floor_ps. Other hold cells in a cell's fan-in or fan-out cone, up
# to the next register, share paths with it and so add their delays; a
# cone wider than cone_limit cells makes the cell stay.
set runs $::env(HOLD_REPORT_RUNS)
set setup_run $::env(HOLD_REPORT_SETUP_RUN)
if {$setup_run ni $runs} { pkx::fail "hold cells: the setup run $setup_run is not among $runs" }
foreach run $runs {
  foreach suffix {tsv paths.tsv summary} {
    if {![file isfile $output_dir/$run.$suffix]} { pkx::fail "hold cells: no $output_dir/$run.$suffix" }
  }
}

set data [dict create]
set cells {}
foreach run $runs {
  set handle [open $output_dir/$run.summary]
  dict set data summary $run [dict create {*}[read $handle]]
  close $handle
  set handle [open $output_dir/$run.tsv]
  gets $handle
  set names {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] cell master hold early setup late
    dict set data $run $cell [list $hold $early $setup $late]
    dict set data master $cell $master
    lappend names $cell
  }
  close $handle
  if {![llength $cells]} {
    set cells $names
  } elseif {[lsort $names] ne [lsort $cells]} {
    pkx::fail "hold cells: $run lists other hold cells than [lindex $runs 0]"
  }
}

# Hold cells that share a cone, from the database
pkx::open_stage $stage ""
set block [ord::get_db_block]
proc pkx::is_hold {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}
set related [dict create]
set wide {}
foreach cell $cells {
  set start [$block findInst $cell]
  set queue [list [[$start findITerm Y] getNet]]
  set seen [dict create]
  set found {}
  while {[llength $queue] && [dict size $seen] <= $cone_limit} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[pkx::is_hold $inst]} { lappend found [$inst getName] }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  if {[dict size $seen] > $cone_limit} { lappend wide $cell }
  foreach other $found {
    dict lappend related $cell $other
    dict lappend related $other $cell
  }
}
set wide [lsort -unique $wide]

# Margin of a cell alone in every run: slack through it less its delay
# A cell that no session times gets no margin and stays.
proc pkx::margin {cell} {
  global data runs
  set worst ""
  foreach run $runs {
    lassign [dict get $data $run $cell] hold early
    if {$hold eq "" || $early eq ""} continue
    set value [expr {$hold - $early}]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc pkx::fits {cell chosen} {
  global data runs related hold_floor_ps
  set group [list $cell]
  if {[dict exists $related $cell]} { lappend group {*}[dict get $related $cell] }
  foreach member [lsort -unique $group] {
    if {$member ne $cell && ![dict exists $chosen $member]} continue
    set partners [list $member]
    if {[dict exists $related $member]} { lappend partners {*}[dict get $related $member] }
    set partners [lsort -unique $partners]
    foreach run $runs {
      set slack [lindex [dict get $data $run $member] 0]
      if {$slack eq ""} continue
      foreach partner $partners {
        set delay [lindex [dict get $data $run $partner] 1]
        if {$delay ne "" && ($partner eq $cell || [dict exists $chosen $partner])} {
          set slack [expr {$slack - $delay}]
        }
      }
      if {$slack < $hold_floor_ps} { return 0 }
    }
  }
  return 1
}

# Cells with the most margin are let go first.
set alone {}
foreach cell $cells {
  set margin [pkx::margin $cell]
  if {$margin ne "" && $margin >= $hold_floor_ps} { lappend alone [list $cell $margin] }
}
set alone [lsort -real -decreasing -index 1 $alone]
set chosen [dict create]
foreach entry $alone {
  set cell [lindex $entry 0]
  if {$cell in $wide} continue
  if {[pkx::fits $cell $chosen]} { dict set chosen $cell 1 }
}

# SETUP
# Each path under setup_watch_ps at SS, with the late delay of its hold
# cells and of those among them that could go.
set paths {}
set handle [open $output_dir/$setup_run.paths.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] endpoint startpoint slack held
  set held [split $held ,]
  set total 0.0
  set freed 0.0
  set freed_cells 0
  foreach cell $held {
    set late [lindex [dict get $data $setup_run $cell] 3]
    set total [expr {$total + $late}]
    if {[dict exists $chosen $cell]} {
      set freed [expr {$freed + $late}]
      incr freed_cells
    }
  }
  lappend paths [list $endpoint $startpoint $slack [llength $held] $total $freed_cells $freed]
}
close $handle

# TABLES
set handle [open $pkx::reports/hold_cells.tsv w]
set header {cell master}
foreach run $runs { lappend header ${run}_hold_ps ${run}_delay_ps }
lappend header setup_${setup_run}_ps late_delay_${setup_run}_ps margin_ps verdict
puts $handle [join $header \t]
set costly 0
set costly_delay 0.0
set freed_delay 0.0
foreach cell $cells {
  set row [list $cell [dict get $data master $cell]]
  foreach run $runs { lappend row {*}[lrange [dict get $data $run $cell] 0 1] }
  lassign [dict get $data $setup_run $cell] hold early setup late
  set margin [pkx::margin $cell]
  if {[dict exists $chosen $cell]} {
    set verdict go
    set freed_delay [expr {$freed_delay + $late}]
    if {$setup ne "" && $setup < $setup_watch_ps} {
      incr costly
      set costly_delay [expr {$costly_delay + $late}]
    }
  } elseif {$margin eq ""} {
    set verdict "stay (timed in no session)"
  } elseif {$margin >= $hold_floor_ps && $cell in $wide} {
    set verdict "stay (cone wider than $cone_limit cells)"
  } elseif {$margin >= $hold_floor_ps} {
    set verdict "stay (with the cells let go in its cones)"
  } else {
    set verdict stay
  }
  lappend row $setup $late [expr {$margin eq "" ? "" : [format %.2f $margin]}] $verdict
  puts $handle [join $row \t]
}
close $handle

set handle [open $pkx::reports/hold_cells_setup.tsv w]
puts $handle [join {endpoint startpoint slack_ps hold_cells hold_delay_ps cells_to_go delay_to_go_ps} \t]
foreach path $paths { puts $handle [join $path \t] }
close $handle

set lines {}
set masters [dict create]
foreach cell $cells { dict incr masters [dict get $data master $cell] }
lappend lines "hold cells in $stage: [llength $cells] ([join [lmap {master count} $masters { list $count $master }] {, }])"
lappend lines "" [format "%-10s %10s %10s %8s" session setup_ps hold_ps cells]
foreach run $runs {
  set summary [dict get $data summary $run]
  lappend lines [format "%-10s %10s %10s %8d" $run [dict get $summary setup_wns_ps] [dict get $summary hold_wns_ps] [dict get $summary hold_cells]]
}
lappend lines ""
lappend lines "cells whose hold slack less their own delay keeps $hold_floor_ps ps in every session: [llength $alone]"
lappend lines "cells that could go together (cones shared): [dict size $chosen]"
set kept_wide 0
foreach entry $alone { if {[lindex $entry 0] in $wide} { incr kept_wide } }
lappend lines "cells kept for a cone wider than $cone_limit cells: $kept_wide"
lappend lines [format "late delay of the cells that could go at %s: %.1f ps in all" $setup_run $freed_delay]
lappend lines [format "of them on paths under %.0f ps of setup at %s: %d cells, %.1f ps" $setup_watch_ps $setup_run $costly $costly_delay]
lappend lines ""
lappend lines "setup paths under $setup_watch_ps ps at $setup_run: [llength $paths], with hold cells: [llength [lsearch -all -not -index 3 $paths 0]]"
lappend lines [format "%9s %6s %9s %5s %9s  %s" slack_ps cells delay_ps go go_ps "endpoint (startpoint)"]
set shown 0
foreach path [lsort -real -index 2 $paths] {
  lassign $path endpoint startpoint slack count total freed_cells freed
  if {!$count} continue
  lappend lines [format "%9.1f %6d %9.1f %5d %9.1f  %s (%s)" $slack $count $total $freed_cells $freed $endpoint $startpoint]
  if {[incr shown] >= 25} break
}
lappend lines "" "A cell's estimate ignores the wire and load change of its removal. Cells"
lappend lines "are judged in the sessions listed only."
set handle [open $pkx::reports/hold_cells.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
