namespace eval scan {}

# DFFHQNxN becomes SDFHxN of the same flavour. Both have only QN, so the
# logic around the flop is unchanged, and a stitched chain inverts at every
# stage, which shifting tolerates.
proc scan::twin_name {master_name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc scan::replace_flops {enable_port tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} { error "scan: no port $enable_port" }
  set enable_net [$enable_term getNet]

  # Until the chains are stitched every SI pin hangs on one tie cell, whose
  # net is kept from repair because stitching replaces it.
  set tie_master [$db findMaster $tie_cell]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDF* [$master getName]]} continue
    set twin_name [scan::twin_name [$master getName]]
    if {$twin_name eq ""} { error "scan: [$inst getName] ([$master getName]) has no scan twin" }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: no master $twin_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $tie_net
    incr replaced
  }
  $tie_net setDoNotTouch 1
  puts "scan: replaced $replaced flops, SE on $enable_port"
  return $replaced
}
