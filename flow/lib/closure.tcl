namespace eval pkx {}

# Several corners in one session, for repair at the slow and fast corners
# together. The tree builder needs a session with one corner.
proc pkx::read_corners {corners} {
  variable platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [pkx::liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

proc pkx::open_corners {name corners} {
  variable block_dir
  read_db $block_dir/$name.odb
  pkx::read_corners $corners
  pkx::setup_tools
}

# Constraints once the tree is built. The scan enable is held in each of
# the sign-off modes, so at speed it needs no setup check. Its setup paths
# at 1 ns are dropped here to keep repair off them, while its hold paths
# and electrical limits still count.
proc pkx::read_tree_constraints {sdc scan_enable} {
  set ::clock_tree_built 1
  pkx::read_constraints $sdc $scan_enable
  set_false_path -setup -from [get_ports $scan_enable]
}

# The clock gate that drives a flop, or the clock port for a flop on the
# ungated tree.
proc pkx::clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return unclocked
}

# Insertion delay of every register from the clock port at the loaded
# corner, late arrivals, by branch. The figures go to file as key value
# lines and the branches to file.branches.
proc pkx::clock_report {file clock_port} {
  set block [ord::get_db_block]
  set source [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
  set branches [dict create]
  set all {}
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set latency [expr {[get_property $pin arrival_max_rise] - $source}]
    dict lappend branches [pkx::clock_branch $inst] $latency
    lappend all $latency
    lappend slews [get_property $pin slew_max]
  }
  if {![llength $all]} { pkx::fail "clock report: no register clock pins" }

  set total 0.0
  foreach value $all { set total [expr {$total + $value}] }
  set mean [expr {$total / [llength $all]}]
  set minimum [tcl::mathfunc::min {*}$all]
  set maximum [tcl::mathfunc::max {*}$all]
  set handle [open $file w]
  puts $handle [format "clock_port_arrival_ps %.1f" $source]
  puts $handle [format "registers %d" [llength $all]]
  puts $handle [format "insertion_min_ps %.1f" $minimum]
  puts $handle [format "insertion_mean_ps %.1f" $mean]
  puts $handle [format "insertion_max_ps %.1f" $maximum]
  puts $handle [format "spread_ps %.1f" [expr {$maximum - $minimum}]]
  puts $handle [format "register_clock_slew_max_ps %.1f" [tcl::mathfunc::max {*}$slews]]
  close $handle

  set handle [open $file.branches w]
  puts $handle [join {branch registers min_ps mean_ps max_ps} \t]
  dict for {branch values} $branches {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts $handle [join [list $branch [llength $values] \
      [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [expr {$sum / [llength $values]}]] \
      [format %.1f [tcl::mathfunc::max {*}$values]]] \t]
  }
  close $handle
  puts [format "clock: insertion %.1f / %.1f / %.1f ps (min / mean / max), spread %.1f ps, register clock slew up to %.1f ps" \
    $minimum $mean $maximum [expr {$maximum - $minimum}] [tcl::mathfunc::max {*}$slews]]
}

# Slack, violations and electrical misses of the loaded corner.
proc pkx::timing_summary {file} {
  set handle [open $file w]
  puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $handle [format "setup_violations %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
  puts $handle [format "hold_violations %d" [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
  puts $handle "max_slew_violations [sta::max_slew_violation_count]"
  puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
  close $handle
}
