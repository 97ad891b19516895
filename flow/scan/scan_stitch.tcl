namespace eval scan {}

proc scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc scan::signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# The clock port behind a flop, traced back through buffers, inverters and
# clock gates. A gate is followed on its CLK pin.
proc scan::clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} break
    set driver [scan::driver_of $net]
    if {$driver eq ""} break
    if {[scan::is_port $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set inputs [scan::signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan: the clock of [$flop getName] passes through [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: no clock port found behind [$flop getName]"
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SI pins hang on a dont_touch tie net until they are stitched.
proc scan::detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
  $iterm disconnect
  return $net
}

proc scan::is_port {object} {
  return [string match *dbBTerm* $object]
}

proc scan::inside_core {block point} {
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  return [list $x $y]
}

# Rows from the pin side, alternating direction from row to row.
proc scan::serpentine {flops from_low} {
  set rows [dict create]
  foreach flop $flops {
    lassign [scan::center $flop] x y
    dict lappend rows $y [list $x $flop]
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$from_low} { set keys [lreverse $keys] }
  foreach y $keys {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 1] }
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain covers one band of flops sorted by x. It runs away from the pin
# edge through the west half of its band and back through the east half,
# so that both of its ends lie near its ports.
proc scan::chain_order {flops from_low} {
  set sorted [lsort -integer -index 0 [lmap flop $flops { list [lindex [scan::center $flop] 0] $flop }]]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
  return [concat [scan::serpentine $west $from_low] [scan::serpentine $east [expr {!$from_low}]]]
}

proc scan::add_buffer {block master name input_net output_net location} {
  set buffer [odb::dbInst_create $block $master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $output_net }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan::output_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

proc scan::by_id {objects} {
  set keyed [lmap object $objects { list [$object getId] $object }]
  return [lmap entry [lsort -integer -unique -index 0 $keyed] { lindex $entry 1 }]
}

proc scan::remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    $iterm disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  return 1
}

# Stitches every scan flop into the chains scan_in[i] to scan_out[i] and
# writes the order to order_file. Chains are shared among the clock domains
# in proportion to their flops, and a domain's chains go to its ports in
# the order of the ports' positions.
proc scan::stitch_chains {chain_count max_length buffer_cell order_file {in_port scan_in} {out_port scan_out}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} { error "scan: no master $buffer_cell" }

  # FLOPS BY DOMAIN
  set domains [dict create]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$inst findITerm SI] eq "NULL"} { error "scan: [$inst getName] ([$master getName]) is no scan flop" }
    dict lappend domains [scan::clock_domain $inst] $inst
    incr total
  }
  if {$total == 0} { error "scan: no scan flops" }

  # CHAINS PER DOMAIN
  set names [lsort [dict keys $domains]]
  set shares [dict create]
  set assigned 0
  foreach name $names {
    set count [llength [dict get $domains $name]]
    set chains [expr {max(int(ceil(double($count) / $max_length)), int(double($count) * $chain_count / $total))}]
    dict set shares $name $chains
    incr assigned $chains
  }
  while {$assigned < $chain_count} {
    set fullest ""
    foreach name $names {
      set load [expr {double([llength [dict get $domains $name]]) / [dict get $shares $name]}]
      if {$fullest eq "" || $load > $most} { set fullest $name; set most $load }
    }
    dict incr shares $fullest
    incr assigned
  }
  if {$assigned > $chain_count} {
    error "scan: $total flops in [llength $names] domains need $assigned chains of at most $max_length, the block has $chain_count"
  }

  # PORTS
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_term [$block findBTerm "$in_port\[$index\]"]
    set out_term [$block findBTerm "$out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port $in_port\[$index\] or $out_port\[$index\]" }
    lappend ports [list {*}[scan::pin_center $in_term] $index $in_term $out_term]
  }
  set ports [lsort -integer -index 0 $ports]

  set chains {}
  set next_port 0
  foreach name $names {
    set flops [lsort -integer -index 0 [lmap flop [dict get $domains $name] { list [lindex [scan::center $flop] 0] $flop }]]
    set count [dict get $shares $name]
    set domain_ports [lsort -integer -index 0 [lrange $ports $next_port [expr {$next_port + $count - 1}]]]
    incr next_port $count
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * [llength $flops] / $count}]
      set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
      set band [lmap entry [lrange $flops $first $last] { lindex $entry 1 }]
      lassign [lindex $domain_ports $chain] pin_x pin_y index in_term out_term
      set order [scan::chain_order $band [expr {$pin_y < $core_middle}]]
      if {[llength $order] > $max_length} { error "scan: chain $index has [llength $order] flops" }
      lappend chains [list $index $name $in_term $out_term $order]
    }
  }

  # STITCHING
  set tie_nets {}
  set ties {}
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index domain in_term out_term order

    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $in_net
    }
    set first_si [[lindex $order 0] findITerm SI]
    set buffered_net [odb::dbNet_create $block "${in_port}_${index}_buffered"]
    scan::add_buffer $block $buffer_master "${in_port}_${index}_buffer" $in_net $buffered_net \
      [scan::inside_core $block [scan::pin_center $in_term]]
    lappend tie_nets [scan::detach $first_si]
    $first_si connect $buffered_net

    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        set si [$flop findITerm SI]
        lappend tie_nets [scan::detach $si]
        $si connect [scan::output_net $block $previous]
      }
      set previous $flop
    }

    # The port buffer of scan_out is kept, and the tie cell that held its
    # input is removed.
    set out_net [$out_term getNet]
    set driver [scan::driver_of $out_net]
    set last_net [scan::output_net $block $previous]
    if {$driver eq ""} { error "scan: $out_port\[$index\] has no driver" }
    set driver_inst [$driver getInst]
    set inputs [scan::signal_inputs $driver_inst]
    if {[llength $inputs] == 1} {
      set old [[lindex $inputs 0] getNet]
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $last_net
      if {$old ne "NULL"} {
        set old_driver [scan::driver_of $old]
        if {$old_driver ne "" && ![scan::is_port $old_driver]} { lappend ties [$old_driver getInst] }
      }
    } elseif {[llength $inputs] == 0} {
      lappend ties $driver_inst
      $driver disconnect
      scan::add_buffer $block $buffer_master "${out_port}_${index}_buffer" $last_net $out_net \
        [scan::inside_core $block [scan::pin_center $out_term]]
    } else {
      error "scan: $out_port\[$index\] is driven by [$driver_inst getName], no buffer"
    }
  }

  # OLD TIES
  # Ties are removed in the order of their database ids. Sorted as object
  # handles, whose text is a memory address, the order changed from run to
  # run, and with it the slots that later instances took in the database.
  foreach net [scan::by_id [lsearch -all -inline -not -exact $tie_nets NULL]] {
    set driver [scan::driver_of $net]
    if {$driver ne "" && ![scan::is_port $driver]} { lappend ties [$driver getInst] }
  }
  set removed 0
  foreach tie [scan::by_id $ties] {
    if {[llength [scan::signal_inputs $tie]]} continue
    incr removed [scan::remove_if_unloaded $tie]
  }

  # ORDER FILE
  set handle [open $order_file w]
  puts $handle [join {chain position instance} \t]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index domain in_term out_term order
    set position 0
    foreach flop $order {
      puts $handle [join [list $index $position [string map {\\ ""} [$flop getName]]] \t]
      incr position
    }
  }
  close $handle

  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index domain in_term out_term order
    puts "scan: chain $index on $domain, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  puts "scan: stitched $total flops into [llength $chains] chains, removed $removed tie cells"
  return [llength $chains]
}
