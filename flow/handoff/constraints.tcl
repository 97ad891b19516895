source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/handoff/open.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set name $pkx::block

# The committed SDC sets each port budget against the register clock pin
# nearest the mean clock arrival, which it finds on the routed tree at the
# corner loaded. write_sdc gives that choice as plain -reference_pin
# options, so the copy needs neither the sign-off helper nor a tree.
handoff::open_routed $corner
pkx::read_constraints constraints/$name.sdc
set written $work/${name}_${mode}_$corner.sdc
write_sdc -no_timestamp $written

set handle [open $written]
set text [read $handle]
close $handle

# In the shift mode scan_en holds the test enable of every clock gate at
# 1, and OpenSTA then passes no rising edge through the gate (3,856 of the
# tile's 4,579 registers had none). The mean clock arrival, and with it
# the reference pin, would come from the ungated registers alone. The tree
# is the same in both modes, so the shift mode takes the functional mode's
# reference pin of each clock at the same corner. Sign-off's own copy of
# the SDC has the same pins.
if {$mode eq "shift"} {
  set handle [open $::env(HANDOFF_FUNC_SDC)]
  set functional [read $handle]
  close $handle
  set pins [dict create]
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $functional] {
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} { pkx::fail "$::env(HANDOFF_FUNC_SDC): two reference pins for $clock" }
    dict set pins $clock $pin
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {![dict exists $pins $clock]} { pkx::fail "$::env(HANDOFF_FUNC_SDC) has no reference pin for $clock" }
      set line [string map [list "\[get_pins \{$pin\}\]" "\[get_pins \{[dict get $pins $clock]\}\]"] $line]
    }
    lappend lines $line
  }
  set text [join $lines \n]
}

# The SDC has no units of its own, so a reader with other library units
# would scale every figure. set_units makes such a reader warn.
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  pkx::fail "$written has no current_design line"
}
set handle [open $views/${name}_${mode}_$corner.sdc w]
puts -nonewline $handle $text
close $handle

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "views: ${name}_${mode}_$corner.sdc, [llength [split $text \n]] lines, reference pins: [join $references {, }]"
