set budget_ps 150.0
set sink_band_ps 35.0
set watch_ps 10.0

proc stop {text} {
  puts "FAIL spine paths: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} { stop "$name: no file $path" }
  return $path
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return [format %.1f $value]
}

proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }

# Pin groups are the tile's port names without the bit index.
proc pin_group {name} { regsub {\[\d+\]$} $name "" }

set output_dir [setting SPINE_REPORT]

if {![info exists ::env(SPINE_RUNS)] || $::env(SPINE_RUNS) eq ""} {
  # TIMING SESSION
  # Both levels' final netlists are linked flat, as in flat_timing.tcl,
  # in one session for each mode and corner.
  set mode [setting SIGNOFF_MODE]
  set corner [setting FLAT_CORNER]
  set platform [setting PLATFORM_DIR]
  set lib_dir [setting LIB_DIR]
  if {$mode ni {func shift}} { stop "unknown mode $mode" }
  if {$corner ni {SS TT FF}} { stop "unknown corner $corner" }
  set run ${mode}_$corner
  set tile_netlist [input_file FLAT_TILE_NETLIST]
  set tile_spef [input_file FLAT_TILE_SPEF]
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set top_spef [input_file FLAT_TOP_SPEF]
  set sdc [input_file FLAT_TOP_SDC]
  file mkdir $output_dir

  # LIBRARIES AND NETLISTS
  suppress_msg 1212 198 199
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
      if {[llength $found] != 1} { stop "expected one $group $vt $corner library in $lib_dir, found [llength $found]" }
      if {[catch {read_liberty [lindex $found 0]} message]} { stop "read [lindex $found 0]: $message" }
    }
  }
  foreach sram {fakeram7_64x256 fakeregfile_64x64} {
    if {[catch {read_liberty $platform/lib/NLDM/$sram.lib} message]} { stop "read $sram: $message" }
  }
  foreach netlist [list $tile_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} { stop "read $netlist: $message" }
  }
  if {[catch {link_design pkx_top} message]} { stop "link pkx_top: $message" }
  set copies [lsort [lmap inst [get_cells u_tile_*] { get_full_name $inst }]]
  if {[llength $copies] != 8} { stop "expected 8 tile copies, found [llength $copies]" }

  # Warnings while parasitics or constraints are read mean names that
  # did not match, so they fail the session.
  proc read_quietly {what script} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    if {$status} { stop "$what: $message" }
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
    if {[llength $messages]} { stop "$what: [llength $messages] messages, first [lindex $messages 0]" }
  }
  read_quietly "read $top_spef" [list read_spef $top_spef]
  foreach copy $copies { read_quietly "read $tile_spef" [list read_spef -path $copy $tile_spef] }
  set ::clock_tree_built 1
  read_quietly "read $sdc" [list read_sdc $sdc]
  set_propagated_clock [all_clocks]

  # The kit's clock gates time CLK to GCLK under when conditions on SE,
  # and with scan_en held high no GCLK gets an arrival, so every gated
  # flop drops out of the shift mode. The gates' SE pins are held low in
  # the shift mode, which leaves their clock arcs as in the functional
  # mode.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    sta::redirect_string_begin
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    sta::redirect_string_end
  }
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "NOTE spine paths $run: flat setup [ps $setup_wns] ps, hold [ps $hold_wns] ps"

  # CLOCK ARRIVALS
  # Late and early arrival of the rising edge at every clk sink, with the
  # SDC's derates, from the clk port. Each copy's mean is that of its own
  # flops, and the tiles' mean that of all tile flops.
  set source_late [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set source_early [get_property [sta::get_port_pin [get_ports clk]] arrival_min_rise]
  set sinks [all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name =~ fake*" *] {
    set name [get_full_name $sram]
    lappend sinks {*}[get_pins -quiet [list $name/clk $name/rclk $name/wclk]]
  }
  set late [dict create]
  set early [dict create]
  set top_sinks {}
  set tile_late {}
  set tile_early {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $late $name]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
    set arrival [get_property $pin arrival_max_rise]
    set first [get_property $pin arrival_min_rise]
    if {[ps $arrival] eq "" || [ps $first] eq ""} { stop "clock sink $name has no clk arrival" }
    dict set late $name [expr {$arrival - $source_late}]
    dict set early $name [expr {$first - $source_early}]
    if {[regexp {^(u_tile_\d+)/} $name -> copy]} {
      dict lappend tile_late $copy [dict get $late $name]
      dict lappend tile_early $copy [dict get $early $name]
    } else {
      lappend top_sinks $name
    }
  }
  set copy_late [dict create]
  set copy_early [dict create]
  foreach copy $copies {
    if {![dict exists $tile_late $copy]} { stop "$copy has no clk sink" }
    dict set copy_late $copy [mean [dict get $tile_late $copy]]
    dict set copy_early $copy [mean [dict get $tile_early $copy]]
  }
  set tiles_late [mean [concat {*}[dict values $tile_late]]]

  # TILE PINS
  # A tile input is timed through the cells inside the copy that it
  # drives, an output through the cells outside that it drives, so that
  # every path through those pins passes the tile pin.
  set through [dict create]
  set tile_pins {}
  set unloaded {}
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $copy/] end]
      if {$port eq "clk"} continue
      set direction [get_property $pin direction]
      set loads {}
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        set inside [string match $copy/* [get_full_name $other]]
        if {[$other is_top_level_port]} {
          if {$direction eq "output" && [$other is_load]} { lappend loads $other }
          continue
        }
        if {![$other is_leaf] || ![$other is_load]} continue
        if {($direction eq "input") == $inside} { lappend loads $other }
      }
      $pins finish
      if {![llength $loads]} {
        lappend unloaded $name
        continue
      }
      foreach load $loads { dict set through [get_full_name $load] $name }
      lappend tile_pins [list $name $copy $port $direction $loads]
    }
  }

  # PATHS
  # The worst path through each tile pin for setup and hold. One search
  # over all of them gives the worst path of each endpoint; a pin whose
  # own slack is worse than its best path so found gets a search of its
  # own.
  proc describe {path} {
    global through
    set points [get_property $path points]
    set found ""
    set output [get_property [lindex $points 0] arrival]
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $through $name]} {
        set found [dict get $through $name]
        set at [get_property $point arrival]
        break
      }
    }
    if {$found eq ""} { return {} }
    set end_point [lindex $points end]
    list $found [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $output $at [get_property $end_point arrival]
  }

  set results [dict create]
  puts "NOTE spine paths $run: [llength $tile_pins] tile pins, [llength $unloaded] without a load on the far side"
  foreach side {max min} {
    set pins [concat {*}[lmap entry $tile_pins { lindex $entry 4 }]]
    foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1] {
      set entry [describe $path]
      if {![llength $entry]} continue
      set key [list $side [lindex $entry 0]]
      if {![dict exists $results $key] || [lindex $entry 1] < [lindex [dict get $results $key] 1]} {
        dict set results $key $entry
      }
    }
    set searched 0
    foreach entry $tile_pins {
      lassign $entry name copy port direction loads
      set worst ""
      foreach load $loads {
        set slack [get_property $load slack_$side]
        if {[ps $slack] ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      set key [list $side $name]
      if {$worst eq ""} continue
      if {[dict exists $results $key] && [lindex [dict get $results $key] 1] <= $worst + 0.01} continue
      incr searched
      foreach path [find_timing_paths -path_delay $side -through $loads -group_path_count 1 -endpoint_path_count 1] {
        set found [describe $path]
        if {[llength $found]} { dict set results $key $found }
      }
    }
    puts "NOTE spine paths $run: $side, $searched pins searched alone"
  }

  # PIN TABLE
  # The register on the far side of a pin is the path's start for a tile
  # input and its end for an output, and its clock is read against the
  # copy's mean. The budget that a path takes, as the tile's SDC counts
  # it from the copy's mean clock arrival, is the arrival at the first
  # cell inside less the copy's late mean for an input, and the period
  # less setup uncertainty, less the required time at the first cell
  # outside, plus the copy's early mean for an output. Hold takes the
  # early mean for inputs and the late mean plus hold uncertainty for
  # outputs, where the tile counts 0 ps either way.
  set period [expr {$mode eq "func" ? 1000.0 : 10000.0}]
  set handle [open $output_dir/$run.tsv w]
  puts $handle [join {run copy pin group direction side slack_ps startpoint endpoint far_register far_clock_offset_ps clock_to_output_ps wire_ps budget_ps} \t]
  foreach entry $tile_pins {
    lassign $entry name copy port direction loads
    foreach side {max min} {
      set key [list $side $name]
      if {![dict exists $results $key]} {
        puts $handle [join [list $run $copy $port [pin_group $port] $direction $side "" "" "" "" "" "" "" ""] \t]
        continue
      }
      lassign [dict get $results $key] found slack startpoint endpoint output at end_arrival
      set far [expr {$direction eq "input" ? $startpoint : $endpoint}]
      set register [regsub {/[^/]+$} $far ""]
      if {[string match u_tile_* $far] || ![dict exists $late $register/CLK]} { set register "" }
      set offset ""
      set clock_to_output ""
      set wire ""
      if {$direction eq "input"} {
        if {$register ne ""} {
          set reference [dict get [expr {$side eq "max" ? $late : $early}] $register/CLK]
          set mean [dict get [expr {$side eq "max" ? $copy_late : $copy_early}] $copy]
          set offset [expr {$reference - $mean}]
          set clock_to_output [expr {$output - $reference - ($side eq "max" ? $source_late : $source_early)}]
          set wire [expr {$at - $output}]
        }
        set source [expr {$side eq "max" ? $source_late : $source_early}]
        set mean [dict get [expr {$side eq "max" ? $copy_late : $copy_early}] $copy]
        set used [expr {$register eq "" ? "" : $at - $source - $mean}]
      } elseif {$register eq ""} {
        set used ""
      } else {
        if {$register ne ""} {
          set reference [dict get [expr {$side eq "max" ? $early : $late}] $register/CLK]
          set mean [dict get [expr {$side eq "max" ? $copy_early : $copy_late}] $copy]
          set offset [expr {$reference - $mean}]
          set wire [expr {$end_arrival - $at}]
        }
        if {$side eq "max"} {
          set used [expr {$period - 30.0 + [dict get $copy_early $copy] + $source_early - ($at + $slack)}]
        } else {
          set used [expr {($at - $slack) - [dict get $copy_late $copy] - $source_late - 8.0}]
        }
      }
      puts $handle [join [list $run $copy $port [pin_group $port] $direction $side [ps $slack] $startpoint $endpoint \
        $register [ps $offset] [ps $clock_to_output] [ps $wire] [ps $used]] \t]
    }
  }
  close $handle

  # SINK SPREAD
  # The top's own clk sinks (flops and SRAM pins) against the tiles'
  # mean, late arrivals as the flat insertion check reads them.
  set handle [open $output_dir/$run.sinks.tsv w]
  puts $handle [join {sink late_ps from_tiles_mean_ps} \t]
  foreach name $top_sinks {
    set value [dict get $late $name]
    puts $handle [join [list $name [format %.3f $value] [format %.3f [expr {$value - $tiles_late}]]] \t]
  }
  close $handle
  set handle [open $output_dir/$run.summary w]
  puts $handle "setup_wns_ps [ps $setup_wns]"
  puts $handle "hold_wns_ps [ps $hold_wns]"
  puts $handle "tiles_mean_late_ps [ps $tiles_late]"
  foreach copy $copies {
    puts $handle "${copy}_mean_late_ps [ps [dict get $copy_late $copy]]"
    puts $handle "${copy}_mean_early_ps [ps [dict get $copy_early $copy]]"
  }
  puts $handle "tile_pins [llength $tile_pins]"
  puts $handle "unloaded_pins [llength $unloaded]"
  puts $handle "unloaded_first [list [lrange $unloaded 0 3]]"
  close $handle
  exit 0
}

# SUMMARY
# The sessions' tables are joined into one, with the worst slack and the
# pins under watch_ps by pin group and session, the budget that the pins
# take against the tile's, and the spread of the top's sinks.
set runs [setting SPINE_RUNS]
set report [setting SPINE_REPORT]
set rows {}
foreach run $runs {
  foreach suffix {tsv sinks.tsv summary} {
    if {![file isfile $output_dir/$run.$suffix]} { stop "no $output_dir/$run.$suffix" }
  }
  set handle [open $output_dir/$run.summary]
  set summary($run) [dict create {*}[read $handle]]
  close $handle
  set handle [open $output_dir/$run.tsv]
  set header [gets $handle]
  while {[gets $handle line] >= 0} { lappend rows [split $line \t] }
  close $handle
}
set handle [open $report.tsv w]
puts $handle $header
foreach row $rows { puts $handle [join $row \t] }
close $handle

set lines {}
lappend lines "Paths between spine registers and tile pins, flat, worst path through each pin"
lappend lines ""
lappend lines [format "%-9s %10s %10s %10s %6s" session setup_ps hold_ps tiles_mean pins]
foreach run $runs {
  lappend lines [format "%-9s %10s %10s %10s %6s" $run [dict get $summary($run) setup_wns_ps] \
    [dict get $summary($run) hold_wns_ps] [dict get $summary($run) tiles_mean_late_ps] [dict get $summary($run) tile_pins]]
}

# By group and session
set groups [lsort -unique [lmap row $rows { lindex $row 3 }]]
foreach {side label} {max setup min hold} {
  lappend lines "" "$label slack by pin group: worst ps / pins under $watch_ps ps (untimed pins)"
  set text [format "%-12s %4s" group dir]
  foreach run $runs { append text [format " %17s" $run] }
  lappend lines $text
  foreach group $groups {
    set direction ""
    set text ""
    foreach run $runs {
      set worst ""
      set under 0
      set untimed 0
      foreach row $rows {
        lassign $row row_run copy pin row_group row_direction row_side slack
        if {$row_run ne $run || $row_group ne $group || $row_side ne $side} continue
        set direction $row_direction
        if {$slack eq ""} { incr untimed; continue }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < $watch_ps} { incr under }
      }
      set cell [expr {$worst eq "" ? "-" : [format "%.1f/%d" $worst $under]}]
      if {$untimed} { append cell " ($untimed)" }
      append text [format " %17s" $cell]
    }
    lappend lines "[format "%-12s %4s" $group [string range $direction 0 2]]$text"
  }
}

# Budget taken against the tile's own
proc most {values {side max}} { expr {[llength $values] ? [format %.1f [tcl::mathfunc::$side {*}$values]] : "-"} }
lappend lines "" "budget taken at the tile pins on paths with a top register at the far end (ps):"
lappend lines "  setup: most taken (against $budget_ps), pins over $budget_ps, least room (slack plus budget taken)"
lappend lines "  hold: earliest input (against 0), largest output hold (against 0)"
lappend lines "  the far register's clock against the copy's mean, and its clock to output and wire at setup"
foreach run $runs {
  lappend lines "" $run [format "  %-12s %4s %7s %5s %7s %7s %17s %7s %7s" group dir setup over room hold clock_offset c2q wire]
  foreach group $groups {
    set setup_used {}
    set rooms {}
    set hold_used {}
    set offsets {}
    set direction ""
    set c2q {}
    set wires {}
    set over 0
    foreach row $rows {
      lassign $row row_run copy pin row_group row_direction row_side slack start end register offset clock_to_output wire used
      if {$row_run ne $run || $row_group ne $group || $used eq ""} continue
      set direction $row_direction
      if {$row_side eq "max"} {
        lappend setup_used $used
        lappend rooms [expr {$slack + $used}]
        if {$used > $budget_ps} { incr over }
        if {$clock_to_output ne ""} { lappend c2q $clock_to_output }
        if {$wire ne ""} { lappend wires $wire }
      } else {
        lappend hold_used $used
      }
      if {$offset ne ""} { lappend offsets $offset }
    }
    if {![llength $setup_used] && ![llength $hold_used]} continue
    set range [expr {[llength $offsets] ? "[most $offsets min] to [most $offsets]" : "-"}]
    lappend lines [format "  %-12s %4s %7s %5d %7s %7s %17s %7s %7s" $group [string range $direction 0 2] \
      [most $setup_used] $over [most $rooms min] [most $hold_used [expr {$direction eq "input" ? "min" : "max"}]] \
      $range [most $c2q] [most $wires]]
  }
}

# Sink spread
lappend lines "" "top's clk sinks (flops and SRAM pins) against the tiles' mean, late arrivals"
lappend lines [format "%-9s %6s %8s %8s %8s %8s %8s" session sinks within min mean max stdev]
foreach run $runs {
  set handle [open $output_dir/$run.sinks.tsv]
  gets $handle
  set values {}
  while {[gets $handle line] >= 0} { lappend values [lindex [split $line \t] 2] }
  close $handle
  set average [mean $values]
  set square 0.0
  set within 0
  foreach value $values {
    set square [expr {$square + ($value - $average) ** 2}]
    if {abs($value) <= $sink_band_ps} { incr within }
  }
  lappend lines [format "%-9s %6d %8d %8.1f %8.1f %8.1f %8.1f" $run [llength $values] $within \
    [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] [expr {sqrt($square / [llength $values])}]]
}
lappend lines "" "within counts sinks no more than $sink_band_ps ps from the tiles' mean."

set handle [open $report.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
