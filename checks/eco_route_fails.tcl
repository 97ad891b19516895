source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/eco/eco.tcl

set work $pkx::block_dir
set eco_input $::env(ECO_DB)
set bad_drc [expr {[info exists ::env(ECO_ROUTE_BAD_DRC)] ? $::env(ECO_ROUTE_BAD_DRC) : ""}]
set failures 0
set readings 0

proc verdict {passed case text} {
  global failures readings
  incr readings
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $case: $text"
}

# pkx::fail leaves the session. Here it raises an error instead, so that a
# refusal of the procedures under test is caught and the next case runs.
proc pkx::fail {message} {
  return -code error -errorcode PKX_REFUSED $message
}

# REFUSALS
# The three conditions are read from the body of pkx::eco_finish, so that
# the check follows any change to them. Each must come ahead of the save.
set finish_body [info body pkx::eco_finish]
set save_at [string first "pkx::save_stage" $finish_body]
set refusals [dict create]
foreach {case pattern} {
  router   {^\s*if \{\$violations\} \{ pkx::fail .*$}
  unrouted {^\s*if \{\[llength \$unrouted\]\} \{ pkx::fail .*$}
  antenna  {^\s*if \{\$antenna_nets\} \{ pkx::fail .*$}
} {
  set lines [regexp -all -inline -line $pattern $finish_body]
  if {[llength $lines] != 1} {
    puts "FAIL refusals: [llength $lines] lines of pkx::eco_finish match the $case refusal"
    exit 1
  }
  set line [string trim [lindex $lines 0]]
  if {$save_at < 0 || [string first $line $finish_body] > $save_at} {
    puts "FAIL refusals: the $case refusal of pkx::eco_finish does not come ahead of pkx::save_stage"
    exit 1
  }
  dict set refusals $case $line
}

# Runs one refusal line of pkx::eco_finish on the given variables and
# returns its message, or nothing when the result would be accepted.
proc refusal {case values} {
  dict with values {}
  if {![catch [dict get $::refusals $case] message options]} { return "" }
  if {[dict get $options -errorcode] eq "PKX_REFUSED"} { return $message }
  return -options $options $message
}

proc routed_signal {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# Half perimeter of the cell origins on a net, in dbu.
proc cell_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc violation_types {report} {
  set handle [open $report]
  set types [regexp -all -inline -line {^\s*violation type: (.*)$} [read $handle]]
  close $handle
  set counts [dict create]
  foreach {line type} $types { dict incr counts [string trim $type] }
  return [join [lmap {type count} $counts {set type "$count $type"}] ", "]
}

# DATABASE
# Opened as the tile ECO opens ECO_DB, and never written.
if {![file isfile $eco_input]} {
  puts "FAIL database: no routed database $eco_input (ECO_DB)"
  exit 1
}
read_db $eco_input
set_thread_count $pkx::threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "eco route: $eco_input, [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# ANTENNA RULES OF THE KIT
set lef_files [list $pkx::platform/lef/asap7_tech_1x_201209.lef]
foreach {tag vt} $pkx::flavours { lappend lef_files $pkx::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
set lef_statements 0
foreach file $lef_files {
  set handle [open $file]
  incr lef_statements [regexp -all -line {^\s*ANTENNA} [read $handle]]
  close $handle
}
set rule_layers {}
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { lappend rule_layers [$layer getName] }
}
set model_pins 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm hasDefaultAntennaModel] || [$mterm hasOxide2AntennaModel]} { incr model_pins }
    }
  }
}
if {$lef_statements == 0 && ![llength $rule_layers] && $model_pins == 0} {
  puts "NOTE antenna: the kit carries no antenna rules (no ANTENNA statement in [join [lmap file $lef_files {file tail $file}] {, }],\
    no layer rule and no pin gate area in the database), so check_antennas in pkx::eco_finish cannot find a violation\
    on a layout of this kit. Case 3 adds rules in this session only."
} else {
  puts "NOTE antenna: the kit carries $lef_statements ANTENNA statements, rules on [llength $rule_layers] layers\
    and gate areas on $model_pins pins"
}

set antenna_nets [check_antennas -report_file $work/tile.antenna.rpt]
set message [refusal antenna [dict create antenna_nets $antenna_nets]]
verdict [expr {$antenna_nets == 0 && $message eq ""}] "antenna, routed tile as read" \
  "check_antennas finds $antenna_nets nets, [expr {$message eq "" ? "accepted" : "refused: $message"}]"

# CASE 1: ROUTER VIOLATIONS
# The router's own checker reads a box around the standard cell nearest the
# core centre, before and after the cell moves by four sites with its wires
# kept. drt::check_drc writes its report with the writer of detailed_route
# -output_drc.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set moved ""
set nearest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set routed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routed_signal $net]} { incr routed }
  }
  if {$routed < 2} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$moved eq "" || $distance < $nearest} {
    set moved $inst
    set nearest $distance
  }
}
if {$moved eq ""} {
  puts "FAIL router: no placed standard cell with two routed signal nets"
  exit 1
}
lassign [$moved getLocation] x y
set shift [expr {4 * [[[$moved getMaster] getSite] getWidth]}]
set cell_box [$moved getBBox]
set box [list [expr {[$cell_box xMin] - 1000}] [expr {[$cell_box yMin] - 1000}] \
  [expr {[$cell_box xMax] + $shift + 1000}] [expr {[$cell_box yMax] + 1000}]]
set cell "[$moved getName] ([[$moved getMaster] getName])"
puts "eco route: case 1 moves $cell from ($x, $y) by $shift dbu, box [join $box { }]"

set clean_drc $work/clean.drc.rpt
file delete $clean_drc
drt::check_drc -box $box -output_file $clean_drc
if {[catch {pkx::drc_count $clean_drc} violations]} {
  verdict 0 "router, unchanged box" "pkx::drc_count: $violations"
} else {
  set message [refusal router [dict create violations $violations drc_report $clean_drc]]
  verdict [expr {$violations == 0 && $message eq ""}] "router, unchanged box" \
    "[file size $clean_drc] bytes, $violations violations, [expr {$message eq "" ? "accepted" : "refused: $message"}]"
}

set moved_drc $work/moved.drc.rpt
file delete $moved_drc
$moved setLocation [expr {$x + $shift}] $y
drt::check_drc -box $box -output_file $moved_drc
$moved setLocation $x $y
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set bad_report [expr {$bad_drc eq "" ? $moved_drc : $bad_drc}]
if {[catch {pkx::drc_count $bad_report} violations]} {
  verdict 0 "router, moved cell" "pkx::drc_count: $violations"
} else {
  set message [refusal router [dict create violations $violations drc_report $bad_report]]
  set text "$bad_report: $violations violations"
  if {$violations} { append text " ([violation_types $bad_report])" }
  set passed [expr {$violations > 0 && $message ne ""}]
  if {$bad_report eq $moved_drc && $violations != $markers} {
    set passed 0
    append text ", against $markers markers of the router"
  }
  verdict $passed "router, moved cell" "$text, [expr {$message eq "" ? "accepted" : "refused: $message"}]"
}

set missing_drc $work/missing.drc.rpt
file delete $missing_drc
set status [catch {pkx::drc_count $missing_drc} message options]
verdict [expr {$status && [dict get $options -errorcode] eq "PKX_REFUSED"}] "router, no report" \
  [expr {$status ? "refused: $message" : "accepted, $message violations"}]

# CASE 2: REROUTED NET WITHOUT WIRE
# The first two routed signal nets in database order that miss the moved
# cell. One loses its wire, as every net does that the ECO routes again.
set moved_nets [lmap iterm [$moved getITerms] {$iterm getNet}]
set picked {}
foreach net [$block getNets] {
  if {![routed_signal $net] || $net in $moved_nets} continue
  lappend picked $net
  if {[llength $picked] == 2} break
}
if {[llength $picked] < 2} {
  puts "FAIL unrouted: fewer than two routed signal nets"
  exit 1
}
lassign $picked unwired untouched
set names "[$unwired getName] ([llength [$unwired getITerms]] pins) and [$untouched getName] ([llength [$untouched getITerms]] pins)"

set unrouted [pkx::unrouted $picked]
set message [refusal unrouted [dict create unrouted $unrouted]]
verdict [expr {![llength $unrouted] && $message eq ""}] "unrouted, both routed" \
  "$names: unrouted {$unrouted}, [expr {$message eq "" ? "accepted" : "refused: $message"}]"

pkx::destroy_wires [list $unwired]
set unrouted [pkx::unrouted $picked]
set message [refusal unrouted [dict create unrouted $unrouted]]
verdict [expr {$unrouted eq [list [$unwired getName]] && $message ne ""}] "unrouted, one wire destroyed" \
  "unrouted {$unrouted}, [expr {$message eq "" ? "accepted" : "refused: $message"}]"

# CASE 3: ANTENNAS
# Every routing layer gets a default rule with a partial area ratio of 1,
# far below a usual limit, and the input pins of the sinks of one net with
# cells 10 um apart get 0.001 um2 of gate area each, so that the routed
# tile must break the rule. Masters are shared, so other nets on the same
# pins break it too.
set antenna_net ""
foreach net [$block getNets] {
  if {![routed_signal $net] || $net in $moved_nets || $net eq $unwired} continue
  if {[cell_span $net] < 10000} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend sinks [$iterm getMTerm] }
  }
  if {[llength $sinks]} {
    set antenna_net $net
    break
  }
}
if {$antenna_net eq ""} {
  puts "FAIL antenna: no routed signal net with cells 10 um apart and an input pin"
  exit 1
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  [$layer createDefaultAntennaRule] setPAR 1.0
}
set pins {}
foreach mterm [lsort -unique $sinks] {
  [$mterm createDefaultAntennaModel] addGateAreaEntry 0.001
  lappend pins "[[$mterm getMaster] getName]/[$mterm getName]"
}
puts "eco route: case 3 net [$antenna_net getName], cells [expr {[cell_span $antenna_net] / 1000.0}] um apart, gate area on [join $pins {, }]"

set antenna_report $work/rules.antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set handle [open $antenna_report]
set listed [expr {[lsearch -exact [split [read $handle] \n] "Net: [$antenna_net getName]"] >= 0}]
close $handle
set message [refusal antenna [dict create antenna_nets $antenna_nets]]
verdict [expr {$antenna_nets > 0 && $listed && $message ne ""}] "antenna, rules added" \
  "check_antennas finds $antenna_nets nets, [$antenna_net getName] [expr {$listed ? "among them" : "not among them"}],\
  [expr {$message eq "" ? "accepted" : "refused: $message"}]"

# VERDICT
puts "eco route: peak memory [pkx::peak_memory_mb] MB"
if {$failures} {
  puts "FAIL eco route refusals: $failures of $readings readings failed"
  exit 1
}
puts "PASS eco route refusals: all $readings readings"
