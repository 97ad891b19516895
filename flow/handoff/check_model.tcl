set failures 0
set lines {}

proc result {verdict text} {
  global failures lines
  if {$verdict eq "FAIL"} { incr failures }
  puts "$verdict $text"
  lappend lines "$verdict $text"
}

proc finish {} {
  global failures lines
  set handle [open $::env(HANDOFF_CHECK_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {$failures > 0}]
}

# Unreadable input fails the check
proc stop {text} {
  result FAIL "handoff read: $text"
  finish
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
  return $::env($name)
}

proc ps {value} { format %.1f $value }

proc timed {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }

set corner $::env(HANDOFF_CORNER)
set block $::env(HANDOFF_CHECK_BLOCK)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set lef [input_file HANDOFF_CHECK_LEF]
set liberty [input_file HANDOFF_CHECK_LIBERTY]
set early [input_file HANDOFF_CHECK_EARLY]
set boundary [input_file HANDOFF_CHECK_BOUNDARY]
set reference [input_file HANDOFF_CHECK_REFERENCE]
set work $::env(HANDOFF_CHECK_DIR)
set label "$block $corner"

# VIEWS
# Nothing but the abstract and the models are read, with the kit's
# technology LEF. The early model serves hold and the other one setup.
if {[catch {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $lef
} message]} { stop "read $lef: $message" }
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { stop "$lef has no macro $block" }
if {[catch {read_liberty -max $liberty} message]} { stop "read $liberty: $message" }
if {[catch {read_liberty -min $early} message]} { stop "read $early: $message" }
set models [get_lib_cells -quiet */$block]
if {[llength $models] != 2} { stop "$liberty and $early do not both hold a cell $block" }
set model [lindex $models 0]

# Pins of the abstract and of the model, bit by bit. write_timing_model
# gives the supplies as input pins without timing, so only the signal
# pins must agree in direction.
set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set modelled [dict create]
foreach port [get_lib_pins -of_objects $model] {
  if {[$port is_bus]} continue
  dict set modelled [get_name $port] [get_property $port direction]
}
set only_lef [lmap pin [concat [dict keys $pins] $supplies] { if {[dict exists $modelled $pin]} continue; set pin }]
set only_lib [lmap pin [dict keys $modelled] { if {[dict exists $pins $pin] || $pin in $supplies} continue; set pin }]
set turned [lmap pin [dict keys $pins] {
  if {![dict exists $modelled $pin] || [dict get $modelled $pin] eq [dict get $pins $pin]} continue
  set pin
}]
if {[llength $only_lef] || [llength $only_lib] || [llength $turned]} {
  result FAIL "handoff pins $label: [llength $only_lef] only in the LEF ([lrange $only_lef 0 4]),\
    [llength $only_lib] only in the Liberty ([lrange $only_lib 0 4]), [llength $turned] of another direction ([lrange $turned 0 4])"
  finish
}
result PASS "handoff pins $label: the LEF and the Liberty have the same [dict size $pins] signal pins, directions\
  and supplies ([join [lsort $supplies] {, }])"

# WRAPPER
# One instance of the block under a top of its own, with a port for
# every pin, so that the block's pins are timed as the chip would see them.
set buses [dict create]
dict for {pin direction} $pins {
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $pin {}
    dict set bus_direction $pin $direction
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set indices [dict get $buses $base]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $bus_direction $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $work/${block}_${corner}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${block}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $block u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
if {[catch {
  read_verilog $wrapper
  link_design ${block}_wrapper
} message]} { stop "link $wrapper: $message" }

# CONSTRAINTS
# A warning while the boundary constraints are read means that a name
# matched nothing.
sta::redirect_string_begin
set status [catch {read_sdc $boundary} message]
set output [sta::redirect_string_end]
if {$status} { stop "read $boundary: $message" }
set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning|Error).*$} $output]
if {[llength $warnings]} { stop "$boundary: [join $warnings {; }]" }

# REFERENCE
set handle [open $reference]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set routed [dict create]
foreach row $rows {
  lassign [split $row \t] port direction setup hold
  dict set routed $port [list $direction $setup $hold]
}
if {![dict size $routed]} { stop "$reference has no port" }

# COMPARISON
# Each port's worst setup and hold slack through the model against the
# routed level's, with zero delays outside.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set groups [dict create]
set missing {}
dict for {port figures} $routed {
  lassign $figures direction setup hold
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    lappend missing $port
    continue
  }
  if {$port in $sources} continue
  set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}}]
  foreach type {setup hold} flat [list $setup $hold] side {max min} {
    set through [expr {$constant ? "-" : [get_property $object slack_$side]}]
    set key "$direction $type"
    if {![dict exists $groups $key]} { dict set groups $key [dict create ports 0 worst_model "" worst_routed "" difference 0 at "" lone {}] }
    if {[timed $flat] != [timed $through]} {
      dict with groups $key { lappend lone $port }
      continue
    }
    if {![timed $flat]} continue
    dict with groups $key {
      incr ports
      if {$worst_model eq "" || $through < $worst_model} { set worst_model $through }
      if {$worst_routed eq "" || $flat < $worst_routed} { set worst_routed $flat }
      if {abs($through - $flat) > abs($difference)} {
        set difference [expr {$through - $flat}]
        set at $port
      }
    }
  }
}
set handle [open [file rootname $::env(HANDOFF_CHECK_REPORT)]_ports.tsv w]
puts $handle [join {port setup_ps hold_ps} \t]
dict for {port figures} $routed {
  set object [get_ports -quiet $port]
  if {$object eq "" || $port in $sources} continue
  puts $handle [join [list $port [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $handle
if {[llength $missing]} { stop "[llength $missing] ports of the routed level are not pins of the model, first [lindex $missing 0]" }

foreach key {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $groups $key] || [dict get $groups $key ports] == 0} {
    result FAIL "handoff $label [join $key]: no port timed"
    continue
  }
  dict with groups $key {
    set verdict [expr {abs($difference) <= $tolerance && ![llength $lone] ? "PASS" : "FAIL"}]
    set text "handoff $label [join $key]: $ports ports, worst slack [ps $worst_model] ps through the model,\
      [ps $worst_routed] ps routed, largest difference [ps $difference] ps"
    if {$at ne ""} { append text " at $at" }
    append text " (tolerance $tolerance ps)"
    if {[llength $lone]} { append text ", [llength $lone] ports timed on one side only, first [lindex $lone 0]" }
    result $verdict $text
  }
}
finish
