set scope [expr {[info exists ::env(FLAT_SCOPE)] && $::env(FLAT_SCOPE) ne "" ? $::env(FLAT_SCOPE) : "flat"}]
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
set failures 0
set summary {}

proc result {verdict text} {
  global failures summary
  if {$verdict eq "FAIL"} { incr failures }
  set line "$verdict $text"
  puts $line
  lappend summary $line
}

proc write_report {{details {}}} {
  global summary
  if {![info exists ::report]} return
  file mkdir [file dirname $::report]
  set handle [open $::report w]
  puts $handle [join $summary \n]
  if {$details ne ""} { puts $handle \n$details }
  close $handle
}

# Unreadable input fails the run
proc stop {text} {
  result FAIL "flat read: $text"
  write_report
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

proc ps {value} { format %.1f $value }

# Warnings while constraints or parasitics are read mean that names did
# not match the netlist, so they fail the run.
proc read_quietly {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  if {$status} { stop "$what: $message" }
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
}

proc worst_slack {side} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$slack > 1e6} { stop "no constrained $side path" }
  return $slack
}

# Worst slack into pins, optionally from pins
proc worst_path_slack {side to {from {}}} {
  set options [list -path_delay $side -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} { lappend options -from $from }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# SETTINGS
set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set platform [setting PLATFORM_DIR]
set lib_dir [setting LIB_DIR]
if {$mode ni {func shift}} { stop "unknown mode $mode" }
if {$corner ni {SS FF}} { stop "unknown corner $corner" }
if {$scope ni {flat tile}} { stop "unknown scope $scope" }
if {$development} {
  result NOTE "flat development run: the top's parasitics are optional, and no figure here counts"
}

set tile_netlist [input_file FLAT_TILE_NETLIST]
set tile_spef [input_file FLAT_TILE_SPEF]
if {$scope eq "flat"} {
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set sdc [input_file FLAT_TOP_SDC]
  if {$development && (![info exists ::env(FLAT_TOP_SPEF)] || $::env(FLAT_TOP_SPEF) eq "")} {
    set top_spef ""
  } else {
    set top_spef [input_file FLAT_TOP_SPEF]
  }
} else {
  set sdc [input_file FLAT_TILE_SDC]
}
set extra_sdc ""
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [input_file FLAT_EXTRA_SDC]
}

# LIBRARIES
# Timing groups on output pins in the kit's cells (1212) are harmless.
# Physical-only cells have no Liberty and become black boxes (198, 199),
# which the netlist check below holds to fill, tap and decap cells.
suppress_msg 1212 198 199
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} { stop "expected one $group $vt $corner library in $lib_dir, found [llength $found]" }
    lappend cell_libs {*}$found
  }
}
foreach lib $cell_libs {
  if {[catch {read_liberty $lib} message]} { stop "read $lib: $message" }
}

# The SRAM views are typical only and serve every corner.
foreach sram {fakeram7_64x256 fakeregfile_64x64} {
  set lib $platform/lib/NLDM/$sram.lib
  if {![file isfile $lib] || [catch {read_liberty $lib} message]} { stop "read $lib: no SRAM view" }
}

# NETLISTS
set design [expr {$scope eq "flat" ? "pkx_top" : "pkx_tile"}]
set netlists [expr {$scope eq "flat" ? [list $tile_netlist $top_netlist] : [list $tile_netlist]}]
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} { stop "read $netlist: $message" }
}
if {[catch {link_design $design} message]} { stop "link $design: $message" }

set leaf_cells 0
set copy_cells [dict create]
set black_boxes [dict create]
set srams {}
set copies {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    lappend copies [get_full_name $inst]
    continue
  }
  incr leaf_cells
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(u_tile_\d+)/} $name -> copy]} { dict incr copy_cells $copy }
  if {[$inst liberty_cell] eq "NULL"} {
    if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
      dict incr black_boxes $cell
    }
  } elseif {$cell in {fakeram7_64x256 fakeregfile_64x64}} {
    lappend srams $name
  }
}
if {[dict size $black_boxes]} { stop "cells without a model: $black_boxes" }

# Eight complete tile copies
if {$scope eq "flat"} {
  set expected {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
  if {[lsort $copies] ne $expected} { stop "hierarchical instances are {[lsort $copies]}, expected $expected" }
  foreach copy $copies {
    set cell [get_property [get_cells $copy] ref_name]
    if {$cell ne "pkx_tile"} { stop "$copy is $cell, not pkx_tile" }
  }
  set tile_cells [lsort -unique [dict values $copy_cells]]
  if {[dict size $copy_cells] != 8 || [llength $tile_cells] != 1} { stop "tile copies differ in cell count: $copy_cells" }
  result NOTE "flat netlist: $leaf_cells cells, 8 tile copies of $tile_cells cells each, [llength $srams] SRAMs"
} else {
  result NOTE "tile netlist: $leaf_cells cells"
}

# PARASITICS
# Each copy of the tile takes the tile's own SPEF under its instance.
set messages {}
if {$scope eq "flat"} {
  if {$top_spef ne ""} { lappend messages {*}[read_quietly "read $top_spef" [list read_spef $top_spef]] }
  foreach copy $copies {
    lappend messages {*}[read_quietly "read $tile_spef" [list read_spef -path $copy $tile_spef]]
  }
} else {
  lappend messages {*}[read_quietly "read $tile_spef" [list read_spef $tile_spef]]
}
if {[llength $messages] && !$development} { stop "parasitics: [llength $messages] messages, first [lindex $messages 0]" }
if {[llength $messages]} { result NOTE "flat parasitics: [llength $messages] messages, first [lindex $messages 0]" }

# Every driver whose net has a load must be annotated in full. Drivers of
# unloaded nets (the tree's dummy loads, unused inputs) have no SPEF net.
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} { incr count }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set partial {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section none; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set section partial; continue }
  if {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} { set pin [sta::get_port_pin $port] }
    }
    if {$pin eq "" || [loads $pin]} { lappend missing $name } else { incr unloaded }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {$section ne "partial"} { stop "report_parasitic_annotation gave no summary" }
set text "flat parasitics: [llength $missing] loaded drivers unannotated, [llength $partial] partly annotated, $unloaded unloaded drivers left out"
if {([llength $missing] || [llength $partial]) && !$development} {
  stop "parasitics: [llength $missing] loaded drivers unannotated, [llength $partial] partly annotated, first [lindex [concat $missing $partial] 0]"
}
result [expr {$development ? "NOTE" : "PASS"}] $text

# CONSTRAINTS
# The tree is built at both levels, so clocks are propagated and the port
# budgets count from the mean clock arrival. An extra SDC (a test case)
# is read after the design's own.
set ::clock_tree_built 1
foreach file [concat [list $sdc] $extra_sdc] {
  set messages [read_quietly "read $file" [list read_sdc $file]]
  if {[llength $messages]} { stop "$file: [join $messages {; }]" }
}
if {![llength [all_clocks]]} { stop "$sdc creates no clock" }
set_propagated_clock [all_clocks]

# The kit's clock gates time CLK to GCLK under conditions on SE, so with
# scan_en held high no gated flop gets a clock arrival and every one of
# them drops out of the shift mode's checks (r19: shift-mode hold +35.7
# ps at SS here, +17.9 ps with the gates' SE pins held low, as sign-off
# reads its own copy of the libraries without the conditions).
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {![llength $gates]} { stop "shift: no clock gate found" }
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# A register that no clock reaches would drop out of every check.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} { stop "$mode: [llength $unclocked] registers without a clock, first [lindex $unclocked 0]" }

# SETUP AND HOLD
set label "$mode $corner"
set setup [worst_slack max]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [worst_slack min]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

if {$scope eq "tile"} {
  set registers [all_registers -data_pins]
  set reg_to_reg [worst_path_slack min $registers [all_registers -clock_pins]]
  result NOTE "tile alone $label: setup [ps $setup] ps, hold [ps $hold] ps, hold register to register [ps $reg_to_reg] ps"
  set handle [open $report.figures w]
  puts $handle "hold_ps $hold"
  puts $handle "hold_register_to_register_ps $reg_to_reg"
  close $handle
  write_report
  exit [expr {$failures > 0}]
}

foreach {name worst total} [list setup $setup $setup_total hold $hold $hold_total] {
  result [expr {$worst >= 0 ? "PASS" : "FAIL"}] "flat $name $label: WNS [ps $worst] ps, TNS [ps $total] ps"
}

# HOLD INSIDE THE TILES
# The tile closes hold alone, with its ports timed from the mean clock
# arrival. Flat, its registers sit behind the top's tree and see another
# input slew, so register-to-register hold is compared with the tile alone.
set tile_data {}
set tile_clock {}
foreach pin [all_registers -data_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} { lappend tile_data $pin }
}
foreach pin [all_registers -clock_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} { lappend tile_clock $pin }
}
set tile_hold [worst_path_slack min $tile_data]
set tile_reg_to_reg [worst_path_slack min $tile_data $tile_clock]
set text "flat hold inside the tiles $label: [ps $tile_hold] ps at any tile register, [ps $tile_reg_to_reg] ps register to register"
if {[info exists ::env(FLAT_TILE_ALONE)] && [file isfile $::env(FLAT_TILE_ALONE)]} {
  set handle [open $::env(FLAT_TILE_ALONE)]
  set alone [dict create {*}[read $handle]]
  close $handle
  set alone_reg_to_reg [dict get $alone hold_register_to_register_ps]
  append text ", against [ps $alone_reg_to_reg] ps for the tile alone ([ps [expr {$tile_reg_to_reg - $alone_reg_to_reg}]] ps)"
} else {
  append text ", no tile-alone figure to compare"
}
result NOTE $text

# Worst paths
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
set details [sta::redirect_string_end]

# INSERTION DELAY AND SKEW
# Late arrival of the rising edge, with the SDC's derates, from the clk
# port to every flop and SRAM clock pin, through the top's tree, its clock
# gates and the tiles' trees. Clock gates are part of the tree, not sinks.
if {[info exists ::env(FLAT_INSERTION)] && $::env(FLAT_INSERTION) eq "1"} {
  set insertion_limit 595.0
  set skew_limit 100.0
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
  foreach sram $srams {
    foreach pin [get_pins -quiet [list $sram/clk $sram/rclk $sram/wclk]] { dict set sinks [get_full_name $pin] $pin }
  }
  set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set latencies {}
  set other_clock {}
  set unclocked {}
  dict for {name pin} $sinks {
    set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {"clk" ni $names} {
      if {[llength $names]} { lappend other_clock $name } else { lappend unclocked $name }
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { lappend unclocked $name; continue }
    if {[regexp {^(u_tile_\d+)/} $name -> copy]} {
      set group "$copy flops"
    } elseif {[lsearch -exact $srams [file dirname $name]] >= 0} {
      set group "top SRAMs"
    } else {
      set group "top flops"
    }
    lappend latencies [list $name [expr {$arrival - $source}] $group]
  }
  if {![llength $latencies]} { stop "no clock sink of clk found" }
  if {[llength $unclocked]} { stop "[llength $unclocked] clock sinks without a clk arrival, first [lindex $unclocked 0]" }

  set latencies [lsort -real -index 1 $latencies]
  set values [lmap sink $latencies { lindex $sink 1 }]
  set minimum [lindex $values 0]
  set maximum [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$maximum - $minimum}]
  set sram_sinks [llength [lsearch -all -index 2 $latencies "top SRAMs"]]
  if {!$sram_sinks} { stop "no SRAM clock pin among the sinks" }
  result [expr {$maximum <= $insertion_limit ? "PASS" : "FAIL"}] \
    "flat insertion $label: max [ps $maximum] ps at [lindex $latencies end 0], limit [ps $insertion_limit] ps"
  result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] \
    "flat skew $label: [ps $skew] ps (min [ps $minimum], mean [ps $mean], max [ps $maximum]) over [llength $values] sinks, $sram_sinks of them SRAM pins, limit [ps $skew_limit] ps"
  if {[llength $other_clock]} {
    result NOTE "flat insertion $label: [llength $other_clock] sinks on other clocks left out, first [lindex $other_clock 0]"
  }

  # Figures by group and the extreme sinks
  set groups [dict create]
  foreach sink $latencies { dict lappend groups [lindex $sink 2] [lindex $sink 1] }
  set table [list [format "%-16s %7s %9s %9s %9s" group sinks min_ps mean_ps max_ps]]
  foreach group [lsort [dict keys $groups]] {
    set group_values [dict get $groups $group]
    lappend table [format "%-16s %7d %9.1f %9.1f %9.1f" $group [llength $group_values] \
      [tcl::mathfunc::min {*}$group_values] [expr {[tcl::mathop::+ {*}$group_values] / [llength $group_values]}] \
      [tcl::mathfunc::max {*}$group_values]]
  }
  lappend table "" "clk port arrival (driving cell) [ps $source] ps" "" "latest sinks"
  foreach sink [lreverse [lrange $latencies end-9 end]] { lappend table [format "%9.1f  %s" [lindex $sink 1] [lindex $sink 0]] }
  lappend table "" "earliest sinks"
  foreach sink [lrange $latencies 0 4] { lappend table [format "%9.1f  %s" [lindex $sink 1] [lindex $sink 0]] }
  set details "[join $table \n]\n\n$details"

  set handle [open $report.sinks.tsv w]
  puts $handle [join {sink latency_ps group} \t]
  foreach sink $latencies { puts $handle [join [list [lindex $sink 0] [ps [lindex $sink 1]] [lindex $sink 2]] \t] }
  close $handle
}

write_report $details
exit [expr {$failures > 0}]
