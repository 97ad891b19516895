# The clock port behind a clock pin, through buffers and clock gates.
proc pkx::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set name [[$input getMTerm] getName]
      if {$name in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return unclocked
}

# Clock arrival at every sink kind of a level with hardened blocks and
# SRAMs: the blocks' clock pins, the SRAM clock pins and the flops of each
# clock port, late arrivals from the port at the loaded corner.
proc pkx::sink_report {file} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind [expr {$name eq "pkx_tile" ? "tile_pin" : "sram_pin"}]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
      }
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      set kind flop
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set root [pkx::clock_root $iterm]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set source [get_property [sta::get_port_pin [get_ports $root]] arrival_max_rise]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $source eq ""} { pkx::fail "sink report: no arrival at [get_full_name $pin]" }
      dict lappend groups "$kind $root" [expr {$arrival - $source}]
    }
  }
  set handle [open $file w]
  puts $handle [join {kind clock count min_ps mean_ps max_ps} \t]
  dict for {group values} $groups {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set line [list {*}$group [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [tcl::mathfunc::max {*}$values]]]
    puts $handle [join $line \t]
    puts "clock sinks: $line"
  }
  close $handle
}

# Whether a clock gate stands between a tree pin and its clock port.
proc pkx::clock_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} { set next [$input getNet] }
    }
    set net $next
  }
  return 0
}

# Mean late arrival at the flops behind one clock port.
proc pkx::mean_arrival {port} {
  set source [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [pkx::clock_root $clock] ne $port} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $source}]
    incr count
  }
  if {!$count} { pkx::fail "clock: no flops behind $port" }
  return [expr {$sum / $count}]
}
