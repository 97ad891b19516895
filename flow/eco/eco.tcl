# ECO WITH ROUTING
# Procedures for a change on a routed database: the edits are made by the
# stage script between pkx::eco_start and pkx::eco_finish, and only the
# nets of new, moved, resized or reconnected cells are routed again.
# Sourced by flow/pkx_top/eco.tcl. This folder is not flow/lib, whose
# scripts are inputs of every top stage.

namespace eval pkx {
  variable eco_started [clock seconds]
  variable eco_wires_before {}
}

proc pkx::peak_memory_mb {} {
  set handle [open /proc/[pid]/status]
  set status [read $handle]
  close $handle
  if {![regexp -line {^VmHWM:\s+(\d+) kB} $status -> peak]} { pkx::fail "no VmHWM in /proc/[pid]/status" }
  return [expr {$peak / 1024}]
}

# EXTRACTION
# extract_parasitics rewrites the wire of every routed net, and a detailed
# route after it starts from a broken encoding (see flow/pkx_top/vt_eco.tcl),
# so the SPEF of the input comes from a session of its own.
proc pkx::extract_in_session {db spef} {
  variable platform
  variable threads
  set script $spef.extract.tcl
  set handle [open $script w]
  puts $handle "read_db $db"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr} result]} {
    pkx::fail "extraction of $db: $result"
  }
  if {![file exists $spef]} { pkx::fail "extraction wrote no $spef" }
}

# SNAPSHOT
# Each cell's location, master and nets, taken after the fill is removed.
proc pkx::cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc pkx::cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [pkx::cell_nets $inst]]
  }
  return $cells
}

# The router may also move wires of nets that it was not asked to route,
# so every wire's encoding is kept to count them after.
proc pkx::wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set words {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $words
  }
  return $signatures
}

# START
# Fill is removed to give the new and moved cells room and goes back after
# routing. Incremental global routing follows every change from here on,
# with the stage's own layer adjustments on top of the block's (a list of
# layer and adjustment).
proc pkx::eco_start {routing {adjustments {}}} {
  variable eco_wires_before
  remove_fillers
  pkx::set_routing {*}$routing
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set eco_wires_before [pkx::wire_signatures]
  return [pkx::cell_snapshot]
}

# LEGALIZATION
# Every cell that kept its master and location is LOCKED, so that the
# legalizer moves only new, moved and resized cells, and PLACED again
# after. Taps, macros and tiles are FIXED or FIRM already.
proc pkx::legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set status [catch {detailed_placement} result]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$status} { pkx::fail "detailed_placement: $result" }
  puts "eco: [llength $locked] cells locked during legalization"
}

# Cells that are new, resized, moved or removed, with every signal net on
# them now or before the change, and for a cell that only changed its
# connections the nets at the pins that changed.
proc pkx::changed_cells {before} {
  set block [ord::get_db_block]
  set cells {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [pkx::cell_nets $inst]
    set old {}
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master old
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        if {$old eq $now} continue
        foreach old_net $old new_net $now {
          if {$old_net ne $new_net} { dict set nets $old_net 1; dict set nets $new_net 1 }
        }
        lappend cells $name
        continue
      }
    }
    lappend cells $name
    foreach net_name [concat $old $now] { dict set nets $net_name 1 }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} continue
    lappend cells $name
    foreach net_name [lindex $entry 2] { dict set nets $net_name 1 }
  }
  set signal_nets {}
  foreach net_name [lsort [dict keys $nets]] {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend signal_nets $net
  }
  return [list [lsort $cells] $signal_nets]
}

proc pkx::destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# DETAILED ROUTE
# Once any net keeps its wires, the router's stock schedule makes its first
# three passes over the whole die. They leave the kept nets alone but cost
# nearly as much as a full route: on r16's tile, for one hold buffer, 6.6
# and 5.7 minutes of a 13.6-minute route at four threads. The ECO makes one
# such pass, which routes the nets without wires, and then the stock repair
# passes, which work only around violations once there are 100 or fewer.
#
# That first pass finds spacing violations between the wider rule of the
# clock tree's upper nets and the rails even on an unchanged database (48
# on r16's tile, whose own route ended with none), so the repair passes
# rewire short pieces of those nets too. On r17's top that moved register
# clock arrivals by at most 1.1 ps at SS.
#
# A kept net can still stop the router with DRT-1231 (a pin without access
# point, where its old wire crosses a worker's edge on the pin). Such nets
# lose their wires too, and the route runs again, at most route_attempts
# times.
proc pkx::route_changed {drc_report route_attempts} {
  set repair_passes {
     0 8 32 16 0   -1 8 32 16 0   -2 8 32 16 0   -3 8 32 16 0   -4 8 32 16 0
    -5 8 32 16 0   -6 8 32 16 0    0 16 32 24 0  -1 16 32 24 0  -2 16 32 24 0
    -3 16 32 24 0  -4 16 32 24 0  -5 16 32 32 0  -6 16 32 32 0   0 32 32 32 0
    -1 32 32 32 0  -2 32 32 80 0  -3 32 32 80 0  -4 32 32 80 0  -5 8 32 80 2
    -6 32 32 80 0
  }
  set block [ord::get_db_block]
  set extra {}
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    utl::teeStringBegin
    set status [catch {
      detailed_route -verbose 1 -output_drc $drc_report -single_step_dr
      drt::step_dr 7 0 3 8 0 8 0.95 3 1
      foreach {offset drc_cost marker_cost fixed_cost mode} $repair_passes {
        if {[drt::detailed_route_num_drvs] == 0} break
        drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 $mode 0
      }
      drt::step_end
    } result]
    set messages [utl::teeStringEnd]
    if {!$status} { return [list $attempt $extra] }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {![llength $pins]} { pkx::fail "detailed_route: $result" }
    set nets {}
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { pkx::fail "DRT-1231 on $pin, which has no net" }
      lappend nets [$iterm getNet]
      lappend extra [[$iterm getNet] getName]
    }
    puts "eco: route attempt $attempt stopped with DRT-1231 on [join [lmap {line pin} $pins {set pin}] {, }]; their nets lose their wires"
    pkx::destroy_wires $nets
  }
  pkx::fail "detailed_route still stops with DRT-1231 after $route_attempts attempts"
}

proc pkx::drc_count {drc_report} {
  if {![file exists $drc_report]} { pkx::fail "the router wrote no $drc_report" }
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

# A rerouted net that the router left without a wire has lost a connection.
proc pkx::unrouted {nets} {
  set names {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
  }
  return $names
}

# FILL
# The same fill as in the global-route stage, so that every gap that the
# change left alone gets back the cells that the router saw.
proc pkx::fill_rows {} {
  set fill_cells {}
  foreach tag {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement -prefix FILL_ $fill_cells
  utl::teeStringBegin
  set status [catch {check_placement -verbose} result]
  set messages [utl::teeStringEnd]
  if {$status} { pkx::fail "check_placement: $result" }
}

# FINISH
# Legalization, routing of the changed nets, fill, the database and its
# SPEF, with its DEF and Verilog netlist when netlists is 1. The stage
# fails on any router violation, on a rerouted net without wire, on an
# antenna violation and on a cell that shares its name with a net. The
# report lines go to report (an open channel).
proc pkx::eco_finish {stage before supply_nets report {netlists 0}} {
  variable eco_started
  variable eco_wires_before
  variable block_dir
  variable reports
  set block [ord::get_db_block]

  pkx::legalize_changed $before
  lassign [pkx::changed_cells $before] cells nets
  if {![llength $cells]} { pkx::fail "the ECO changed no cell" }
  puts "eco: [llength $cells] cells new, resized, moved, removed or reconnected, [llength $nets] nets to route again"
  pkx::destroy_wires $nets
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt

  set drc_report $reports/$stage.drc.rpt
  set route_start [clock seconds]
  lassign [pkx::route_changed $drc_report 4] attempts extra_nets
  set route_seconds [expr {[clock seconds] - $route_start}]
  set violations [pkx::drc_count $drc_report]
  set rerouted [concat [lmap net $nets {$net getName}] $extra_nets]
  set unrouted [pkx::unrouted [lmap name $rerouted {$block findNet $name}]]
  set antenna_nets [check_antennas -report_file $reports/$stage.antenna.rpt]
  set rewired {}
  dict for {name words} [pkx::wire_signatures] {
    if {$name in $rerouted || ![dict exists $eco_wires_before $name]} continue
    if {[dict get $eco_wires_before $name] ne $words} { lappend rewired $name }
  }
  set handle [open $reports/$stage.nets.txt w]
  foreach {title names} [list "changed cells" $cells "rerouted nets" $rerouted "nets rewired beside them" $rewired] {
    puts $handle "# $title"
    puts $handle [join [lsort $names] \n]
  }
  close $handle

  puts $report "cells_changed [llength $cells]"
  puts $report "nets_rerouted [llength $rerouted]"
  puts $report "nets_rerouted_after_drt_1231 [llength $extra_nets]"
  puts $report "nets_rewired_beside [llength $rewired]"
  puts $report "route_attempts $attempts"
  puts $report "route_seconds $route_seconds"
  puts $report "route_violations $violations"
  puts $report "unrouted_nets [llength $unrouted]"
  puts $report "antenna_nets $antenna_nets"
  flush $report
  if {$violations} { pkx::fail "the ECO's detailed route left $violations violations, see $drc_report" }
  if {[llength $unrouted]} { pkx::fail "[llength $unrouted] rerouted nets have no wire: [lrange $unrouted 0 9]" }
  if {$antenna_nets} { pkx::fail "$antenna_nets nets break the antenna rules" }

  pkx::fill_rows
  global_connect
  pkx::require_supplies $supply_nets
  foreach name $cells {
    if {[$block findInst $name] ne "NULL" && [$block findNet $name] ne "NULL"} {
      pkx::fail "cell $name shares its name with a net"
    }
  }
  pkx::save_stage $stage
  if {$netlists} {
    write_def $block_dir/$stage.def
    write_verilog $block_dir/$stage.v
  }

  # The database is saved, so the extraction may now rewrite the wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $pkx::platform/rcx_patterns.rules
  write_spef $block_dir/$stage.spef
  puts $report "peak_memory_mb [pkx::peak_memory_mb]"
}
