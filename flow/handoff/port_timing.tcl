source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/handoff/open.tcl

set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK_DIR)
set name $pkx::block
file mkdir $check

# The routed level with the libraries and parasitics of its timing model
# and its own SDC, less the input driver that the model leaves out.
handoff::open_routed $corner
handoff::read_constraints_without constraints/$name.sdc $check/${name}_${corner}_no_driver.sdc set_driving_cell

# PORT DELAYS
# Every budget is replaced by a zero delay on its own clock, taken at the
# port's clock pin rather than at a register's, since a model has no
# register pins. Each port keeps the clock that the SDC gives it.
proc written_sdc {file} {
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regsub -all {\\\n\s*} $text { }]
}

set text [written_sdc $check/${name}_${corner}_budgets.sdc]
set clocks [dict create]
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> side clock port]} continue
  if {[string match "* -clock_fall *" $line]} { pkx::fail "$port: delay on a falling clock edge" }
  if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} { pkx::fail "$port: delays on two clocks" }
  dict set clocks $port $clock
}
if {![dict size $clocks]} { pkx::fail "the SDC sets no port delay" }
dict for {port clock} $clocks {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}

# BOUNDARY CONSTRAINTS
# The model's session reads the same constraints, less every statement
# that names an object inside the block.
set kept {}
set dropped 0
foreach line [split [written_sdc $check/${name}_${corner}_zero.sdc] \n] {
  if {[regexp {^current_design |get_pins |get_cells |get_nets |get_lib_cells |get_lib_pins } $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set handle [open $check/${name}_${corner}_boundary.sdc w]
puts $handle [join $kept \n]
close $handle

# PORT SLACKS
# Worst setup and hold slack through every port, rise and fall together.
# A port under case analysis or without a cell on its net is not timed,
# and reads as such ("-").
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set block [ord::get_db_block]
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$name in $sources || [$bterm getSigType] in {POWER GROUND}} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} || ![llength [[$bterm getNet] getITerms]]} {
      set setup -
      set hold -
    }
    dict set slacks $name [list [get_property $port direction] $setup $hold]
  }
  return $slacks
}

set slacks [port_slacks]
set handle [open $check/${name}_${corner}_ports.tsv w]
puts $handle [join {port direction setup_ps hold_ps} \t]
dict for {port figures} $slacks { puts $handle [join [concat $port $figures] \t] }
close $handle

# DRIVER
# The model's input checks hold for an ideal input transition. With the
# SDC's driver on every data input, the change gives the integrator's
# margin for a real one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set worst [dict create setup {0 ""} hold {0 ""}]
dict for {port figures} [port_slacks] {
  lassign $figures direction setup hold
  if {$direction ne "input"} continue
  lassign [dict get $slacks $port] - ideal_setup ideal_hold
  foreach type {setup hold} now [list $setup $hold] ideal [list $ideal_setup $ideal_hold] {
    if {![string is double -strict $now] || abs($now) > 1e6 || $ideal eq "-"} continue
    if {$ideal - $now > [lindex [dict get $worst $type] 0]} { dict set worst $type [list [expr {$ideal - $now}] $port] }
  }
}
set parts {}
dict for {type figures} $worst {
  lassign $figures change port
  if {$port eq ""} {
    lappend parts "$type slack does not fall"
  } else {
    lappend parts [format "%s slack falls by up to %.1f ps (%s)" $type $change $port]
  }
}
set handle [open $check/${name}_${corner}_driver.txt w]
puts $handle "with a BUFx4 driver on every data input, [join $parts {, }]"
close $handle

puts "ports: [dict size $slacks] ports timed at $corner, [dict size $clocks] with zero delays, $dropped statements left out of the boundary constraints"
