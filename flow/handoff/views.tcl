source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/handoff/open.tcl

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set name $pkx::block
if {$::env(SIGNOFF_MODE) ne "func"} { pkx::fail "timing models are written in the functional mode" }

# write_timing_model adds the delay of the clock port's driving cell to
# every arc. It also keeps the SDC's output load in the arrival at each
# output while its tables add the load of the level above again (8 ps at
# SS on every output of the top), so the model is written without both.
handoff::open_routed $corner
handoff::read_constraints_without constraints/$name.sdc $work/${name}_${corner}_model.sdc {set_driving_cell set_load}

# CLOCK PIN TRANSITION
# Without a driver, the clock port's transition is 0 ps. The tile's views
# take the range of transitions at its clock pins on the routed top
# (flow/handoff/tile_clock.tcl), so that the late model reads the largest
# and the early model the smallest. The top's model keeps 0 ps: the chip's
# clock driver is not known here.
set clock_note "clock pin transition 0 ps"
if {[info exists ::env(HANDOFF_CLOCK_TRANSITION)] && $::env(HANDOFF_CLOCK_TRANSITION) ne ""} {
  set transition_file $::env(HANDOFF_CLOCK_TRANSITION)
  if {![file isfile $transition_file]} { pkx::fail "no clock pin transition file $transition_file" }
  pkx::read_constraints $transition_file
  set handle [open $transition_file]
  set transition_text [read $handle]
  close $handle
  if {![regexp -line {^set_input_transition -min ([0-9.]+) } $transition_text -> transition_min]
      || ![regexp -line {^set_input_transition -max ([0-9.]+) } $transition_text -> transition_max]} {
    pkx::fail "$transition_file: no -min and -max transition"
  }
  set clock_note "clock pin transition $transition_min ps early, $transition_max ps late"
}

# ABSTRACT AND NETLISTS
# These do not depend on the corner, so only the slow corner's session
# writes them. The LVS netlist keeps taps, fill and decap cells and the
# supply connections. The simulation netlist has neither.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -include_pwr_gnd $views/${name}_lvs.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/${name}_sim.v
  set handle [open $views/${name}_sim.v]
  set text [read $handle]
  close $handle
  set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\S*\s} $text]
  if {$physical} { pkx::fail "${name}_sim.v still has $physical physical-only cells" }
}

# TIMING MODEL
set raw $work/${name}_$corner.raw.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $raw

# OCV IN THE CHECKS
# write_timing_model sets the SDC's derates aside, so the setup and hold
# values of the model hold the block's paths without OCV, and a derate at
# the level above reaches only delay arcs. On the tile at SS that made hold
# at its inputs about 20 ps optimistic. Each check value is therefore taken
# again from the derated paths, the worst over the endpoints of one clock:
# setup is the late data delay less the early clock latency plus the
# register's setup time, hold the late latency less the early data delay
# plus its hold time. Clock-to-output arcs keep no derate and take that of
# the level above.
proc derated_checks {port} {
  set checks [dict create]
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$path is_output_delay] || [$path is_unconstrained]} continue
      if {[[$path target_clk_edge] transition] ne "^"} {
        pkx::fail "[get_full_name $port]: check on a falling clock edge"
      }
      set points [get_property $path points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [sta::time_sta_ui [$path target_clk_delay]]
      set margin [sta::time_sta_ui [$path margin]]
      if {[$path min_max] eq "max"} {
        set type setup_rising
        set value [expr {$data - $latency + $margin}]
      } else {
        set type hold_rising
        set value [expr {$latency - $data + $margin}]
      }
      set key [list [get_name [$path target_clk]] $type $rf]
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} { dict set checks $key $value }
    }
  }
  return $checks
}

set handle [open $raw]
set lines [split [read $handle] \n]
close $handle

set pin ""
set related ""
set type ""
set edge ""
set checks [dict create]
set rewritten 0
set largest [dict create setup_rising {0 ""} hold_rising {0 ""}]
set model {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {$template ne "scalar"} { pkx::fail "$pin: $type constraint with template $template" }
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head old tail]} {
    if {$type ni {setup_rising hold_rising}} { pkx::fail "$pin: no derated value for a $type check" }
    if {![dict exists $checks $pin]} { dict set checks $pin [derated_checks [get_ports $pin]] }
    set key [list $related $type $edge]
    if {![dict exists $checks $pin $key]} { pkx::fail "$pin: no derated path for the $edge $type check on $related" }
    set new [dict get $checks $pin $key]
    if {$new < $old - 0.01} { pkx::fail "$pin: derated $edge $type check $new ps below the written $old ps" }
    set line $head[format %.5f $new]$tail
    incr rewritten
    if {$new - $old > [lindex [dict get $largest $type] 0]} {
      dict set largest $type [list [expr {$new - $old}] "$pin $edge"]
    }
    set edge ""
  }
  lappend model $line
}
if {!$rewritten} { pkx::fail "$raw has no setup or hold value" }

# EARLY CLOCK TO OUTPUT
# The model keeps the late arrival at each output alone, the slowest path
# with the largest pin capacitances. Hold at the level above would start
# from it, at SS up to 37 ps after the earliest path. A second model, read
# for hold (read_liberty -min), moves each clock-to-output table by the
# difference between the late and the early arrival, without derates.
# With a clock pin transition range, the late arrival is taken at its
# largest and the early one at its smallest transition.
unset_timing_derate
set spans [dict create]
foreach port [all_outputs] {
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$path is_unconstrained]} continue
      if {[$path end_transition] ne [dict get {rise ^ fall v} $rf]} { pkx::fail "[get_full_name $port]: no $rf path" }
      set clock [get_name [get_property $path startpoint_clock]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set spans [list [get_full_name $port] $clock $rf] [$path min_max] $arrival
    }
  }
}

set pin ""
set related ""
set type ""
set edge ""
set moved 0
set widest {0 ""}
set early {}
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      set edge ""
    } elseif {$type ne "rising_edge"} {
      pkx::fail "$pin: $type delay arc from $related"
    }
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
    set key [list $pin $related $edge]
    if {![dict exists $spans $key max] || ![dict exists $spans $key min]} {
      pkx::fail "$pin: no early and late $edge path from $related"
    }
    set span [expr {[dict get $spans $key max] - [dict get $spans $key min]}]
    if {$span < -0.01} { pkx::fail "$pin: early $edge arrival after the late one" }
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $span}] }] ,]$tail
    incr moved
    if {$span > [lindex $widest 0]} { set widest [list $span "$pin $edge"] }
    set edge ""
  } elseif {[regexp {^(\s*)library \(\S+\) \{} $line -> indent]} {
    set line "${indent}library (${name}_${corner}_early) \{"
  }
  lappend early $line
}
if {!$moved} { pkx::fail "$raw has no clock-to-output arc" }

# OUTPUTS
foreach {file text note} [list \
  $views/${name}_$corner.lib $model "setup and hold values with the SDC's derates, late clock to output" \
  $views/${name}_${corner}_early.lib $early "setup and hold values with the SDC's derates, early clock to output"] {
  set handle [open $file w]
  foreach line $text {
    if {[regexp {^\s*comment\s*:} $line]} {
      set line "  comment : \"$name at $corner from 6_final, functional mode, $clock_note; $note\";"
    }
    puts $handle $line
  }
  close $handle
}
puts [format "views: %s_%s.lib, %d check values with derates, setup up to %.1f ps more (%s), hold up to %.1f ps more (%s)" \
  $name $corner $rewritten {*}[dict get $largest setup_rising] {*}[dict get $largest hold_rising]]
puts [format "views: %s_%s_early.lib, %d clock-to-output tables moved, up to %.1f ps earlier (%s)" \
  $name $corner $moved {*}$widest]
puts "views: ${name}_$corner.lib and ${name}_${corner}_early.lib, $clock_note"
