namespace eval pkx {
  variable block $::env(BLOCK)
  variable block_dir $::env(BLOCK_DIR)
  variable reports $::env(BLOCK_DIR)/reports
  file mkdir $reports
}

proc pkx::fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc pkx::open_stage {name {corner SS}} {
  variable block_dir
  read_db $block_dir/$name.odb
  if {$corner eq ""} {
    set_thread_count $pkx::threads
    return
  }
  pkx::read_timing $corner
  pkx::setup_tools
}

proc pkx::save_stage {name} {
  variable block_dir
  write_db $block_dir/$name.odb.partial
  file rename -force $block_dir/$name.odb.partial $block_dir/$name.odb
}

# Any STA warning while the constraints are read is an error, so that an
# object name that matches nothing stops the flow. The ports in free lose
# their case analysis: the flow times the scan enable as a live input, so
# that repair builds its buffer tree, while sign-off holds it in each mode.
proc pkx::read_constraints {sdc {free {}}} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} result]
  set messages [utl::teeStringEnd]
  if {$status} { pkx::fail "reading $sdc: $result" }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    pkx::fail "constraints $sdc: [join $warnings "; "]"
  }
  foreach port $free { unset_case_analysis [get_ports $port] }
}

proc pkx::require_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} { pkx::fail "check_setup: $messages" }
}

# Every supply pin must be on a supply net, and the grid of each net must
# be connected. Before legalization cells do not sit on the rails yet, so
# the grid is then checked without them.
proc pkx::require_supplies {nets {placed 1}} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    pkx::fail "[llength $floating] supply pins on no supply net: [lrange $floating 0 9]"
  }
  foreach net $nets {
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      pkx::fail "supply $net: $result"
    }
  }
}

proc pkx::cell_counts {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 taps 0 fill 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
  }
  return $counts
}

proc pkx::utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}

# The worst endpoints with their start and logic depth (cell outputs on the
# path, the launching flop's included), over all paths and between
# registers alone.
proc pkx::report_worst_paths {file {count 10}} {
  set handle [open $file w]
  puts $handle [join {paths slack_ps depth startpoint endpoint} \t]
  foreach {label from} [list all {} registers [list -from [all_registers]]] {
    foreach path [find_timing_paths -path_delay max {*}$from -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set depth 0
      foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
      }
      puts $handle [join [list $label [format %.1f [get_property $path slack]] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $handle
}

proc pkx::report_stage {name} {
  variable reports
  set file $reports/$name.rpt
  set counts [pkx::cell_counts]
  set slvt_share [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts cells])}]
  set handle [open $file w]
  puts $handle "stage $name"
  puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "utilization %.4f" [pkx::utilization]]
  dict for {key value} $counts { puts $handle "$key $value" }
  puts $handle [format "slvt_share %.4f" $slvt_share]
  close $handle
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end > $reports/$name.paths.rpt
  report_checks -path_delay max -fields {fanout input_pin} >> $reports/$name.paths.rpt
  report_cell_usage -file $reports/$name.cells.rpt
  pkx::report_worst_paths $reports/$name.worst.tsv
}
