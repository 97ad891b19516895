source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/eco/eco.tcl
source flow/$::env(BLOCK)/setup.tcl

# TIMING OF AN ECO
# One corner a session, as at sign-off: with SS and FF in one session the
# top's reading of r17 was 1.9 ps off sign-off's setup at SS, and 2.5 ps
# off its hold. ECO_READING is before (the ECO's input, ECO_DB) or after
# (its output), and the slack of the after reading must not be negative.
# Both read the SPEF that the ECO stage wrote from its own sessions.
set corner $::env(ECO_CORNER)
set reading $::env(ECO_READING)
set stage 6_eco
set name ${stage}_${reading}_$corner
if {$reading eq "before"} {
  set db $::env(ECO_DB)
  set spef $pkx::block_dir/$stage.before.spef
} elseif {$reading eq "after"} {
  set db $pkx::block_dir/$stage.odb
  set spef $pkx::block_dir/$stage.spef
} else {
  pkx::fail "ECO_READING is '$reading', not before or after"
}
foreach file [list $db $spef $pkx::reports/$stage.pins] {
  if {![file exists $file]} { pkx::fail "no $file" }
}
read_db $db

# The parasitics are read before the constraints set the port loads.
set macros [expr {[info exists macro_libs] ? [dict get $macro_libs $corner] : {}}]
pkx::read_timing $corner $macros
pkx::setup_tools
read_spef $spef
set ::clock_tree_built 1
pkx::read_constraints $sdc

# SLACK
set slacks {}
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} { pkx::fail "no $check path at $corner" }
  lappend slacks ${check}_wns_${corner}_ps [format %.1f [get_property $path slack]]
}
set handle [open $pkx::reports/$stage.pins]
set pins [split [string trim [read $handle]] \n]
close $handle
foreach pin_name $pins {
  set pin [get_pins $pin_name]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -to $pin -sort_by_slack] 0]
    if {$path eq ""} { pkx::fail "$pin_name has no $check path at $corner" }
    lappend slacks "$pin_name ${check}_${corner}_ps" [format %.1f [get_property $path slack]]
  }
}
pkx::timing_summary $pkx::reports/$name.timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $pkx::reports/$name.paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $pkx::reports/$name.paths.rpt

set handle [open $pkx::reports/$name.rpt w]
foreach {key value} $slacks { puts $handle "$key $value" }
puts $handle "peak_memory_mb [pkx::peak_memory_mb]"
close $handle
set handle [open $pkx::reports/$stage.rpt a]
foreach {key value} $slacks { puts $handle "$reading $key $value" }
close $handle
if {$reading eq "after"} {
  foreach {key value} $slacks {
    if {$value < 0} { pkx::fail "$key is $value ps after the ECO" }
  }
}
