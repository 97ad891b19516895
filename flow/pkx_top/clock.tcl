source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/clock_sinks.tcl
source flow/pkx_top/setup.tcl

pkx::open_stage 3_place ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment
pkx::read_constraints $sdc $scan_enable
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree and balances
# them together, which clocks an SRAM as early as a tile's pin, about
# 190 ps ahead of the registers around it. The SRAM clock pins are taken
# off before the tree is built and hung on the register tree after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_64x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins off the tree"

# CLOCK TREE
# The tiles' views carry their own insertion (about 190 ps), so the tree
# builder clocks a tile's pin that much ahead of the top's registers and
# the tile's registers land near the top's.
# Leaf clusters of at most 16 flops within 30 um: with the builder's own
# choice of 30 flops within 50 um, the registers packed beside the SRAM
# pins came 90 ps after the rest of the ungated tree.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# SRAM CLOCK PINS BACK
# Each SRAM gets a clock buffer of its own beside its clock pins, driven
# from the net above a leaf of the ungated register tree: a tree buffer's
# output that drives flops and has no clock gate above it. The buffer then
# switches with that leaf. Of the leaves within 40 um of the pins, the one
# whose arrival is nearest the core flops' mean is taken; the nearest leaf
# alone gave one SRAM an upper level of the tree, 190 ps early. Hung on the
# leaf itself over up to 40 um of wire (r09), the SRAM pins and the flops
# of those leaves read up to 168 ps of clock slew at TT (limit 60), and
# the SRAMs were clocked up to 110 ps after the registers that write them,
# which left 45 hold misses at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [pkx::mean_arrival $clock_pin]
set source [get_property [sta::get_port_pin [get_ports $clock_pin]] arrival_max_rise]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || !$flops || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[pkx::clock_gated $driver]} continue
  if {[pkx::clock_root $driver] ne $clock_pin} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set arrival [expr {[get_property [get_pins $driver_name] arrival_max_rise] - $source}]
  lappend leaves [list $net $parent $arrival {*}[[$driver getInst] getLocation]]
}
if {![llength $leaves]} { pkx::fail "clock: no leaf nets of the register tree" }

# The clock pins of one SRAM share its buffer.
set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set reach [ord::microns_to_dbu 40.0]
set gap [ord::microns_to_dbu 1.0]
dict for {sram_name iterms} $sram_groups {
  set sram [[lindex $iterms 0] getInst]
  set sram_box [$sram getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best ""
  set best_score inf
  foreach leaf $leaves {
    lassign $leaf net parent arrival leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set score [expr {$distance <= $reach ? abs($arrival - $core_mean) : 1e6 + $distance}]
    if {$score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  lassign $best net parent arrival leaf_x leaf_y
  # The buffer stands just outside the SRAM's edge that carries the pins;
  # legalization moves it to the nearest free site.
  if {abs($x - [$sram_box xMin]) < abs($x - [$sram_box xMax])} {
    set buffer_x [expr {[$sram_box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $gap}]
  }
  set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $sram_name _]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $iterms { $iterm connect $sram_net }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on its own buffer from %s, %.1f um from the leaf, which switches at %.1f ps" \
    $sram_name [$parent getName] \
    [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] $arrival]
}
estimate_parasitics -placement
set sram_late 0
foreach iterm $sram_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set late [expr {[get_property $pin arrival_max_rise] - $source - $core_mean}]
  set sram_late [expr {max($sram_late, abs($late))}]
}
puts [format "clock: SRAM clock pins at most %.1f ps from the core flops' mean" $sram_late]

# LEAF BUFFERS
# r10 read up to 148 ps of clock slew at TT (limit 60) on 139 register
# clock pins. The nets behind them, read in this stage's database of r10,
# were of two kinds: a leaf buffer left at its branch point 57 to 97 um
# from a group of sinks a few um wide (the gated trees of the row and
# window registers, and the AXI4-Lite registers), and a leaf whose sinks
# spread over 65 to 138 um (clknet_leaf_159_clk_regs across spine columns
# 2 and 3). Every tree net whose sinks read more than leaf_slew at SS here
# is mended: its loads are cut, at the widest gap along the longer side,
# into groups that span at most leaf_span (width plus height). The group
# nearest the buffer keeps it, and the buffer moves to that group's centre
# when it stands more than leaf_reach away; each other group gets a copy
# of the buffer on the same input net, at its own centre. Every sink keeps
# the same number of buffers above it. Nets with a tile's or an SRAM's
# clock pin are left as they are: a first version that mended every
# spread net moved the tile pins' arrivals apart by 70 ps (r12).
# The slew at this stage misses some: in r12 three gated leaves of the row
# registers read under 50 ps here and 73 to 115 ps at TT at sign-off,
# their BUFx24 buffers 46 to 60 um from sinks a few um apart. A net whose
# loads are all registers and clock gates is therefore mended too when a
# load stands more than leaf_wire from its buffer. The tree builder's
# dummy loads (cells whose outputs drive nothing, such as clkload179 on
# the worst of those nets, beside its buffer) are not counted, and move
# with the buffer, so that the balance they give stays.
set leaf_slew 50.0
set leaf_wire [ord::microns_to_dbu 30.0]
set leaf_span [ord::microns_to_dbu 40.0]
set leaf_reach [ord::microns_to_dbu 15.0]

proc pkx::load_groups {loads span} {
  if {[llength $loads] < 2} { return [list $loads] }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} { return [list $loads] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [pkx::load_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                 [pkx::load_groups [lrange $sorted $cut end] $span]]
}

proc pkx::tree_buffer {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} { return 0 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

# A dummy load of the tree builder: a cell on a clock net whose outputs
# drive nothing.
proc pkx::dummy_load {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {[$iterm getNet] ne "NULL"} { return 0 }
  }
  return [expr {$outputs > 0}]
}

proc pkx::worst_sink_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# A copy of the tree buffer inst, on the same input net, at x y, that
# drives the loads of group (a list of {iterm x y}) taken off net.
proc pkx::buffer_copy {inst net group x y suffix} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master "[$inst getName]_split_$suffix"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$suffix"]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $copy
}

estimate_parasitics -placement
set slew_before [pkx::worst_sink_slew]
set leaf_nets {}
set mixed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set worst 0.0
  set block_load 0
  set registers_only 1
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { pkx::fail "clock: no location for a pin on [$net getName]" }
    set inst [$iterm getInst]
    if {[pkx::dummy_load $inst]} {
      lappend dummies $inst
      continue
    }
    lappend loads [list $iterm $x $y]
    if {[[$inst getMaster] isBlock]} { set block_load 1 }
    if {![[$inst getMaster] isSequential]} { set registers_only 0 }
    if {[pkx::tree_buffer $inst]} continue
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$driver eq "" || $block_load || [llength [$net getBTerms]] || ![llength $loads]} continue
  if {![pkx::tree_buffer [$driver getInst]]} continue
  set far 0
  if {$registers_only} {
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach load $loads {
      if {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) > $leaf_wire} { set far 1 }
    }
  }
  set far_flops {}
  if {!$registers_only} {
    # A flop on a net that also drives tree buffers, far from the driver.
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach load $loads {
      set master [[[lindex $load 0] getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      if {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) > $leaf_wire} { lappend far_flops $load }
    }
  }
  if {$worst <= $leaf_slew && !$far} {
    if {!$registers_only && [llength $far_flops]} { lappend mixed_nets [list $net $driver $far_flops] }
    continue
  }
  lappend leaf_nets [list $net $driver $loads $dummies]
}
set moved 0
set copies 0
foreach leaf $leaf_nets {
  lassign $leaf net driver loads dummies
  set inst [$driver getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] driver_x driver_y
  set half_x [expr {[$master getWidth] / 2}]
  set half_y [expr {[$master getHeight] / 2}]
  set groups {}
  foreach group [pkx::load_groups $loads $leaf_span] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set distance [expr {abs($x - $driver_x - $half_x) + abs($y - $driver_y - $half_y)}]
    lappend groups [list $distance $x $y $group]
  }
  set groups [lsort -real -index 0 $groups]
  lassign [lindex $groups 0] distance x y
  if {$distance > $leaf_reach} {
    $inst setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
    $inst setPlacementStatus PLACED
    set dummy_x [expr {$x + $half_x}]
    foreach dummy $dummies {
      $dummy setLocation $dummy_x [expr {$y - $half_y}]
      $dummy setPlacementStatus PLACED
      incr dummy_x [[$dummy getMaster] getWidth]
    }
    incr moved
  }
  set index 0
  foreach entry [lrange $groups 1 end] {
    lassign $entry distance x y group
    pkx::buffer_copy $inst $net $group $x $y $index
    incr index
    incr copies
  }
}
# A flop that hangs on an upper net among its tree buffers, far from the
# driver: in r13, u_spine_column_2.r[610] stood 38 um from the driver of
# clknet_5_16_0_clk_regs, which also drove six leaf buffers, and read 70.4
# ps of clock slew at TT at sign-off (limit 60). Such flops, grouped within
# leaf_span, get a copy of the driver on the same input net at their
# centre, so that they keep the number of buffers above them.
set mixed_copies 0
foreach entry $mixed_nets {
  lassign $entry net driver far_flops
  set inst [$driver getInst]
  set index 0
  foreach group [pkx::load_groups $far_flops $leaf_span] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    pkx::buffer_copy $inst $net $group [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] far_$index
    incr index
    incr mixed_copies
  }
}
puts "clock: [llength $mixed_nets] upper tree nets with a flop over [ord::dbu_to_microns $leaf_wire] um from the driver, $mixed_copies buffer copies for those flops"
estimate_parasitics -placement
set slew_after [pkx::worst_sink_slew]
puts [format "clock: %d nets over %.0f ps or with a register over %.0f um from the buffer, %d of their buffers moved to their sinks, %d buffer copies for sinks spread further; worst clock slew at a register or block pin %.1f ps before, %.1f ps after (SS, placement parasitics)" \
  [llength $leaf_nets] $leaf_slew [ord::dbu_to_microns $leaf_wire] $moved $copies $slew_before $slew_after]

# PORT REGISTER LEAVES
# Sign-off holds the registers on the core clock's port paths within 50
# ps (5% of the period) of the mean clock arrival at the registers. In
# r12 the feeder's pixel registers at the west edge came up to 70 ps
# after the core flops' mean at this stage and 60.3 ps after it at
# sign-off: their branch runs east and back west (clkbuf_3_0_1_clk_regs at
# x = 193 um, a repeater at x = 104 um, leaf buffers at x = 7 to 41 um).
# Each leaf buffer of the ungated register tree that drives a port
# register more than port_late after the core flops' mean is re-hung:
# the late leaf buffers are grouped by location (at most port_span wide
# and high, port_fanout buffers), and each group gets a tap buffer at its
# centre, driven from a register-tree net within port_reach. Up to
# port_tries nets are tried for each group, ranked by a predicted
# arrival; the one that leaves the least excess is kept, and none if no
# try lowers it. The excess sums the squares of the port registers'
# distances from the core flops' mean beyond port_aim, so that a try
# counts its effect on every port register, the ones on the net that the
# tap loads too. A tap's net drives only tree buffers, and is no net
# above a tile's clock pin, so that no register's clock pin and no tile
# sees a new load on its own net. The section runs port_rounds times,
# since each tap loads the net it hangs on and can make its other leaves
# late. A try that takes any flop of the core clock more than
# port_latest_margin past the latest arrival before the section is not
# kept: on r13's placement the first version of this section hung three
# taps on clknet_3_0_0_clk_regs, whose other leaves (spine column 0) then
# came 53 ps later at global route, 131 ps after the mean, which the
# insertion limit of 595 ps does not allow for.
# r13 judged the taps with placement parasitics and left the port
# registers 41.7 ps from the mean here; routed, they read 59.7 ps, and
# 80.3 ps at sign-off for a scan-chain head, which the section did not
# count. The upper nets of the west branch cross the line-buffer SRAMs,
# which block M1 to M4, and their routes go round them (clknet_1_0_0:
# 46 um apart, 80.6 um of wire); placement parasitics don't see that.
# The section therefore judges on global-route parasitics: the design is
# routed globally once, and again incrementally after each change, which
# took 86 s and 3 s on r13's tree. Global-route parasitics still read the
# port registers 10 to 23 ps earlier against the mean than the routed
# database did in r13, so port_aim and port_late are 15 ps. The port
# registers are the flops on the timed paths from every input and to every
# output of the core clock, as sign-off counts them in the functional
# mode.
set port_exclude {clk s_axil_* scan_en}
set port_late 15.0
set port_aim 15.0
set port_span [ord::microns_to_dbu 40.0]
set port_fanout 8
set port_reach [ord::microns_to_dbu 150.0]
set port_tries 8
set port_rounds 2
set port_tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set port_latest_margin 2.0
# Trial options, each off by default (the section then runs as in r15).
# In r15 the taps stood at their groups' centres, so that the long wire
# from a candidate net's driver to its group hung on the candidate net:
# clknet_3_0_0_clk_regs, which drove one buffer 34 um away, took three
# taps 114 to 146 um from its driver, and every other leaf below it
# (spine column 0, two state SRAMs) came later; flat timing read the
# insertion delay at 623.3 ps there, against 595 ps.
# - PKX_TAP_AT_DRIVER = 1 puts a tap port_stub from the candidate net's
#   driver, on the way to its group, so that it drives the long wire
#   itself; 2 does so only on nets where the port registers are under half
#   the flops below.
# - PKX_TAP_PORT_SHARE keeps only candidate nets with at least that share
#   of port registers among the flops below them.
# - PKX_TAP_FRESH_ROUNDS adds rounds that start from a fresh global route.
# - PKX_TAP_FRESH_READ = 1 reads the section's result again on a fresh
#   global route.
# On r12's placement (runs/r16_clean_rebuild.rst): taps at the driver took
# the latest flop from 647.8 to 594.5 ps (SS, fresh global route of the
# tree-repair database), but left the feeder's pixel registers up to 40.3
# ps from the core mean there (r15: 16.0 ps), since the trials' incremental
# global route read the long tap nets 7 to 25 ps earlier than a fresh one;
# a round on a fresh global route did not mend it (43.1 ps). A port share
# of one half left 2 candidate nets. None is the default.
set port_stub [ord::microns_to_dbu 8.0]
set port_at_driver [expr {[info exists ::env(PKX_TAP_AT_DRIVER)] ? $::env(PKX_TAP_AT_DRIVER) : 0}]
set port_share [expr {[info exists ::env(PKX_TAP_PORT_SHARE)] ? $::env(PKX_TAP_PORT_SHARE) : 0.0}]
set port_fresh_rounds [expr {[info exists ::env(PKX_TAP_FRESH_ROUNDS)] ? $::env(PKX_TAP_FRESH_ROUNDS) : 0}]
set port_fresh_read [expr {[info exists ::env(PKX_TAP_FRESH_READ)] ? $::env(PKX_TAP_FRESH_READ) : 0}]
puts "clock: taps at the driver $port_at_driver, least port share below a candidate $port_share, rounds on a fresh global route $port_fresh_rounds, fresh read $port_fresh_read"

# The flops below net through tree buffers and clock gates: {flops ports},
# where ports counts those in the dict port_names.
proc pkx::subtree_counts {net port_names} {
  set flops 0
  set ports 0
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[dict exists $port_names [$inst getName]]} { incr ports }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

# The stub for a tap on net: port_stub with taps at the driver (mode 1),
# or in mode 2 where the port registers are under half the flops below
# the net; else none (the tap at its group's centre).
proc pkx::tap_stub {net} {
  if {$::port_at_driver == 1} { return $::port_stub }
  if {$::port_at_driver == 2 && [dict exists $::candidate_share $net] && [dict get $::candidate_share $net] < 0.5} { return $::port_stub }
  return 1e12
}

# Where a tap driven from driver (an iterm) for loads around x y stands:
# stub from the driver towards x y, or at x y when that is nearer.
proc pkx::tap_location {driver x y stub} {
  lassign [$driver getAvgXY] found driver_x driver_y
  set dx [expr {$x - $driver_x}]
  set dy [expr {$y - $driver_y}]
  set length [expr {hypot($dx, $dy)}]
  if {$length <= $stub} { return [list $x $y] }
  set scale [expr {double($stub) / $length}]
  return [list [expr {round($driver_x + $scale * $dx)}] [expr {round($driver_y + $scale * $dy)}]]
}

# The latest flops behind the clock port, less source: a list of
# {arrival name net}, latest first, count long.
proc pkx::latest_flops {port source count} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [pkx::clock_root $clock] ne $port} continue
    lappend rows [list [pkx::clock_arrival $clock $source] [$inst getName] [[$clock getNet] getName]]
  }
  return [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}

proc pkx::latest_report {label port source} {
  foreach row [pkx::latest_flops $port $source 6] {
    lassign $row arrival name net
    puts [format "clock: %s: %.1f ps at %s on %s" $label $arrival $name $net]
  }
}

# The flops (not clock gates) on the setup paths from the inputs and to
# the outputs, but for the ports that match exclude, with the scan enable
# held low as in the functional mode, where the scan inputs' setup paths
# are false (see the SDC). A first version that counted hold paths too
# took twelve more registers, among them the scan-chain head
# u_spine_column_0.cfg_limits[62], which sign-off counts only in the
# shift mode (limit 500 ps); it kept another register of that net late
# by refusing a tap that made the head later.
proc pkx::port_registers {exclude scan_enable} {
  set_case_analysis 0 [get_ports $scan_enable]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exclude { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exclude { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend outputs $port }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin is_clock]} {
        dict set registers [get_full_name [$pin instance]] 1
        break
      }
    }
  }
  unset_case_analysis [get_ports $scan_enable]
  set block [ord::get_db_block]
  set insts {}
  foreach name [dict keys $registers] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { pkx::fail "clock: port register $name not in the database" }
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[pkx::clock_root [$inst findITerm CLK]] ne $::clock_pin} continue
    lappend insts $inst
  }
  if {![llength $insts]} { pkx::fail "clock: no port registers found" }
  return $insts
}

proc pkx::clock_arrival {iterm source} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { pkx::fail "clock: no arrival at [get_full_name $pin]" }
  return [expr {$arrival - $source}]
}

# Port registers' arrivals against the core flops' mean: a list of
# {min mean max distance worst_register core_mean leaves excess}, where
# distance is the largest distance from the mean, leaves maps each leaf
# net to the latest arrival of its port registers, and excess sums the
# squares of each register's distance beyond port_aim.
proc pkx::port_arrivals {registers source clock_pin} {
  set core_mean [pkx::mean_arrival $clock_pin]
  set values {}
  set leaves [dict create]
  set distance -1.0
  set worst ""
  set excess 0.0
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    set arrival [pkx::clock_arrival $iterm $source]
    lappend values $arrival
    set beyond [expr {abs($arrival - $core_mean) - $::port_aim}]
    if {$beyond > 0} { set excess [expr {$excess + $beyond * $beyond}] }
    if {abs($arrival - $core_mean) > $distance} {
      set distance [expr {abs($arrival - $core_mean)}]
      set worst [$inst getName]
    }
    set net [$iterm getNet]
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} { dict set leaves $net $arrival }
  }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] $distance $worst $core_mean $leaves $excess]
}

# The latest late arrival at the flops behind one clock port, less source.
proc pkx::latest_arrival {port source} {
  set latest -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [pkx::clock_root $clock] ne $port} continue
    set arrival [pkx::clock_arrival $clock $source]
    if {$arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc pkx::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pkx::port_report {label registers source clock_pin} {
  lassign [pkx::port_arrivals $registers $source $clock_pin] low mean high distance worst core_mean
  puts [format "clock: %s: %d port registers at %.1f/%.1f/%.1f ps, core flops' mean %.1f ps, at most %.1f ps from it (%s)" \
    $label [llength $registers] $low $mean $high $core_mean $distance $worst]
}

# A tap buffer named name on net, at x y, that drives the leaf buffers
# of group.
proc pkx::build_tap {name net group x y master} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $master $name]
  set tap_net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $tap_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $tap_net setNonDefaultRule [$net getNonDefaultRule] }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  foreach member $group {
    set input [[lindex $member 0] findITerm A]
    $input disconnect
    $input connect $tap_net
  }
  return $tap
}

proc pkx::remove_tap {tap parents group} {
  set tap_net [[$tap findITerm Y] getNet]
  foreach member $group parent $parents {
    set input [[lindex $member 0] findITerm A]
    $input disconnect
    $input connect $parent
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
}

# The nets above the tiles' clock pins.
set tile_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {fakeram7_64x256 fakeregfile_64x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      dict set tile_nets $net 1
      set driver [pkx::net_driver $net]
      if {$driver eq ""} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
}

estimate_parasitics -placement
set port_regs [pkx::port_registers $port_exclude $scan_enable]
pkx::port_report "before the port leaf section (SS, placement parasitics)" $port_regs $source $clock_pin
set grt_start [clock seconds]
global_route -allow_congestion
estimate_parasitics -global_routing
puts "clock: global route for the port leaf section in [expr {[clock seconds] - $grt_start}] s"
pkx::port_report "before the port leaf section (SS, global-route parasitics)" $port_regs $source $clock_pin
set taps 0
set tap_index 0
set latest_bound [expr {[pkx::latest_arrival $clock_pin $source] + $port_latest_margin}]
puts [format "clock: latest flop at %.1f ps before the port leaf section; no tap may take a flop past %.1f ps" \
  [expr {$latest_bound - $port_latest_margin}] $latest_bound]
pkx::latest_report "latest before the port leaf section (SS, global-route parasitics)" $clock_pin $source
set port_names [dict create]
foreach inst $port_regs { dict set port_names [$inst getName] 1 }
for {set round 0} {$round < $port_rounds + $port_fresh_rounds} {incr round} {
  if {$round >= $port_rounds} {
    set grt_start [clock seconds]
    global_route -allow_congestion
    estimate_parasitics -global_routing
    puts "clock: fresh global route before port leaf round $round in [expr {[clock seconds] - $grt_start}] s"
    pkx::port_report "before port leaf round $round (SS, fresh global route)" $port_regs $source $clock_pin
  }
  lassign [pkx::port_arrivals $port_regs $source $clock_pin] low mean high distance worst core_mean port_leaves
  # Late leaf buffers of the ungated register tree, not yet on a tap.
  set late {}
  dict for {net arrival} $port_leaves {
    if {$arrival <= $core_mean + $port_late} continue
    set driver [pkx::net_driver $net]
    if {$driver eq "" || ![pkx::tree_buffer [$driver getInst]]} continue
    if {[pkx::clock_gated $driver] || [pkx::clock_root $driver] ne $clock_pin} continue
    set leaf [$driver getInst]
    set parent_driver [pkx::net_driver [[$leaf findITerm A] getNet]]
    if {$parent_driver ne "" && [string match clkbuf_port_* [[$parent_driver getInst] getName]]} continue
    lassign [[$leaf findITerm A] getAvgXY] found x y
    lappend late [list $leaf $x $y]
  }
  # Candidate nets: register-tree nets that drive only tree buffers and
  # clock-tree dummy loads, with no block pin and no port, and no net
  # above a tile's clock pin.
  set candidates {}
  set candidate_share [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [dict exists $tile_nets $net]} continue
    set driver [pkx::net_driver $net]
    if {$driver eq "" || ![pkx::tree_buffer [$driver getInst]]} continue
    set ok 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} { set ok 0; break }
    }
    if {!$ok} continue
    if {[pkx::clock_gated $driver] || [pkx::clock_root $driver] ne $clock_pin} continue
    lassign [pkx::subtree_counts $net $port_names] below below_ports
    set share [expr {$below ? double($below_ports) / $below : 0.0}]
    if {$share < $port_share} continue
    dict set candidate_share $net $share
    lappend candidates $net
  }
  # Groups of at most port_fanout buffers within port_span.
  set port_groups {}
  foreach group [pkx::load_groups $late $port_span] {
    while {[llength $group] > $port_fanout} {
      lappend port_groups [lrange $group 0 [expr {$port_fanout - 1}]]
      set group [lrange $group $port_fanout end]
    }
    if {[llength $group]} { lappend port_groups $group }
  }
  puts "clock: port leaf round $round: [llength $late] late leaf buffers in [llength $port_groups] groups, [llength $candidates] candidate nets"
  foreach group $port_groups {
    set x 0
    set y 0
    set latest 0.0
    set leaf_stage 0.0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
      set leaf [lindex $entry 0]
      set arrival [dict get $port_leaves [[$leaf findITerm Y] getNet]]
      if {$arrival > $latest} {
        set latest $arrival
        set leaf_stage [expr {$arrival - [pkx::clock_arrival [$leaf findITerm A] $source]}]
      }
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set parents {}
    foreach entry $group {
      lappend parents [[[lindex $entry 0] findITerm A] getNet]
    }
    # The tap's stage is taken as the leaf buffer's own delay plus 0.25
    # ps per um from the candidate's driver, to rank the nets.
    set ranked {}
    foreach net $candidates {
      if {$net in $parents} continue
      set driver [pkx::net_driver $net]
      lassign [$driver getAvgXY] found driver_x driver_y
      set reach [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$reach > $port_reach} continue
      set predicted [expr {[pkx::clock_arrival $driver $source] + 2 * $leaf_stage + 0.25 * [ord::dbu_to_microns $reach]}]
      lappend ranked [list [expr {abs($predicted - $core_mean)}] $net $predicted]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$port_tries - 1}]]
    lassign [pkx::port_arrivals $port_regs $source $clock_pin] low mean high before - - - before_excess
    set best ""
    set best_excess $before_excess
    foreach entry $ranked {
      lassign $entry score net predicted
      lassign [pkx::tap_location [pkx::net_driver $net] $x $y [pkx::tap_stub $net]] tap_x tap_y
      global_route -start_incremental
      set tap [pkx::build_tap clkbuf_port_${tap_index}_trial $net $group $tap_x $tap_y $port_tap_master]
      global_route -end_incremental
      estimate_parasitics -global_routing
      lassign [pkx::port_arrivals $port_regs $source $clock_pin] low mean high after worst - - excess
      set group_arrival [pkx::clock_arrival [[lindex $group 0 0] findITerm Y] $source]
      set latest_flop [pkx::latest_arrival $clock_pin $source]
      puts [format "clock: port group %d (%d leaf buffers at %.1f, %.1f um) from %s: a leaf at %.1f ps (predicted %.1f, %.1f before); port registers at most %.1f ps from the core mean (%s), excess %.0f (%.1f ps and %.0f before); latest flop %.1f ps" \
        $tap_index [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$net getName] \
        $group_arrival $predicted $latest $after $worst $excess $before $before_excess $latest_flop]
      if {$excess < $best_excess && $latest_flop <= $latest_bound} {
        set best_excess $excess
        set best $net
      }
      global_route -start_incremental
      pkx::remove_tap $tap $parents $group
      global_route -end_incremental
    }
    if {$best ne ""} {
      lassign [pkx::tap_location [pkx::net_driver $best] $x $y [pkx::tap_stub $best]] tap_x tap_y
      global_route -start_incremental
      pkx::build_tap clkbuf_port_$tap_index $best $group $tap_x $tap_y $port_tap_master
      global_route -end_incremental
      incr taps
      puts "clock: port group $tap_index on clkbuf_port_$tap_index from [$best getName]"
    }
    estimate_parasitics -global_routing
    incr tap_index
  }
}
# PORT REGISTER SINKS
# A port register still more than sink_beyond from the core flops' mean
# after the taps, as the scan-chain tail u_spine_column_0.r[161] was (39.7
# ps on a trial of the taps alone on r13's placement, its leaf 17 flops
# wide and late as a whole), is moved on its own to another leaf
# net of the ungated register tree whose driver stands within sink_reach
# and whose flops switch nearer the mean. Up to sink_tries leaves are
# tried, nearest the mean first, on global-route parasitics; the move that
# leaves the least excess is kept, and none if no move lowers it. A leaf
# takes a moved register only while it drives fewer than sink_fanout flops.
# Where no leaf serves (the leaves around r[161] were later still), the
# register gets a buffer of its own beside it, driven from a register-tree
# net that drives only tree buffers within port_reach, tried and kept as
# the taps are, under the same bound on the latest flop. The sink_most
# registers furthest from the mean are taken, furthest first.
set sink_beyond 25.0
set sink_most 12
set sink_reach [ord::microns_to_dbu 25.0]
set sink_tries 4
set sink_fanout 20
proc pkx::leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return {} }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { lappend flops $iterm }
  }
  return $flops
}
set sink_moves 0
set sink_taps 0
# A buffer of its own for register inst at x y, driven from net.
proc pkx::sink_tap {inst net x y name master} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $master $name]
  set tap_net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $tap_net
  return $tap
}
proc pkx::remove_sink_tap {inst tap home} {
  set tap_net [[$tap findITerm Y] getNet]
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $home
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
}
lassign [pkx::port_arrivals $port_regs $source $clock_pin] low mean high distance worst core_mean
set outliers {}
foreach inst $port_regs {
  set beyond [expr {abs([pkx::clock_arrival [$inst findITerm CLK] $source] - $core_mean)}]
  if {$beyond > $sink_beyond} { lappend outliers [list $beyond $inst] }
}
puts "clock: [llength $outliers] port registers more than $sink_beyond ps from the core flops' mean"
foreach entry [lrange [lsort -real -decreasing -index 0 $outliers] 0 [expr {$sink_most - 1}]] {
  set inst [lindex $entry 1]
  set iterm [$inst findITerm CLK]
  set arrival [pkx::clock_arrival $iterm $source]
  if {abs($arrival - $core_mean) <= $sink_beyond} continue
  set home [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach net [$block getNets] {
    if {$net eq $home || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [pkx::net_driver $net]
    if {$driver eq "" || ![pkx::tree_buffer [$driver getInst]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $sink_reach} continue
    set flops [pkx::leaf_flops $net]
    if {![llength $flops] || [llength $flops] >= $sink_fanout} continue
    if {[pkx::clock_gated $driver] || [pkx::clock_root $driver] ne $clock_pin} continue
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [pkx::clock_arrival $flop $source]}] }
    set leaf_mean [expr {$sum / [llength $flops]}]
    lappend ranked [list [expr {abs($leaf_mean - $core_mean)}] $net $leaf_mean]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sink_tries - 1}]]
  lassign [pkx::port_arrivals $port_regs $source $clock_pin] - - - - - - - before_excess
  set best ""
  set best_excess $before_excess
  foreach entry $ranked {
    lassign $entry score net leaf_mean
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [pkx::port_arrivals $port_regs $source $clock_pin] - - - after worst - - excess
    puts [format "clock: port register %s (%.1f ps) on %s (flops at %.1f ps): %.1f ps; port registers at most %.1f ps from the core mean (%s), excess %.0f (%.0f before)" \
      [$inst getName] $arrival [$net getName] $leaf_mean [pkx::clock_arrival $iterm $source] $after $worst $excess $before_excess]
    if {$excess < $best_excess} {
      set best_excess $excess
      set best $net
    }
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $home
    global_route -end_incremental
  }
  if {$best ne ""} {
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $best
    global_route -end_incremental
    incr sink_moves
    puts "clock: port register [$inst getName] moved from [$home getName] to [$best getName]"
    estimate_parasitics -global_routing
    continue
  }
  # No leaf nearby serves: a buffer of its own beside the register, from a
  # register-tree net that drives only tree buffers, within port_reach.
  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [dict exists $tile_nets $net]} continue
    set driver [pkx::net_driver $net]
    if {$driver eq "" || ![pkx::tree_buffer [$driver getInst]]} continue
    set ok 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      set master [[$other getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} { set ok 0; break }
    }
    if {!$ok || [pkx::clock_gated $driver] || [pkx::clock_root $driver] ne $clock_pin} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$reach > $port_reach} continue
    set predicted [expr {[pkx::clock_arrival $driver $source] + 25.0 + 0.25 * [ord::dbu_to_microns $reach]}]
    lappend ranked [list [expr {abs($predicted - $core_mean)}] $net $predicted]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sink_tries - 1}]]
  set best_excess $before_excess
  foreach entry $ranked {
    lassign $entry score net predicted
    lassign [pkx::tap_location [pkx::net_driver $net] $x $y [expr {$port_at_driver ? $port_stub : 1e12}]] tap_x tap_y
    global_route -start_incremental
    set tap [pkx::sink_tap $inst $net $tap_x $tap_y clkbuf_sink_trial $port_tap_master]
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [pkx::port_arrivals $port_regs $source $clock_pin] - - - after worst - - excess
    set latest_flop [pkx::latest_arrival $clock_pin $source]
    puts [format "clock: port register %s (%.1f ps) on a buffer from %s (predicted %.1f): %.1f ps; port registers at most %.1f ps from the core mean (%s), excess %.0f (%.0f before); latest flop %.1f ps" \
      [$inst getName] $arrival [$net getName] $predicted [pkx::clock_arrival $iterm $source] $after $worst $excess $before_excess $latest_flop]
    if {$excess < $best_excess && $latest_flop <= $latest_bound} {
      set best_excess $excess
      set best $net
    }
    global_route -start_incremental
    pkx::remove_sink_tap $inst $tap $home
    global_route -end_incremental
  }
  if {$best ne ""} {
    lassign [pkx::tap_location [pkx::net_driver $best] $x $y [expr {$port_at_driver ? $port_stub : 1e12}]] tap_x tap_y
    global_route -start_incremental
    pkx::sink_tap $inst $best $tap_x $tap_y clkbuf_sink_$sink_taps $port_tap_master
    global_route -end_incremental
    puts "clock: port register [$inst getName] on clkbuf_sink_$sink_taps from [$best getName]"
    incr sink_taps
  }
  estimate_parasitics -global_routing
}
puts "clock: $sink_moves port registers moved to other leaves, $sink_taps on buffers of their own"

# A leaf buffer's old driver can be left with no load.
set emptied 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![pkx::tree_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock: $taps port taps, $emptied tree buffers left without loads removed"
pkx::port_report "after the port leaf section (SS, global-route parasitics)" $port_regs $source $clock_pin
puts [format "clock: latest flop at %.1f ps after the port leaf section (SS, incremental global route)" \
  [pkx::latest_arrival $clock_pin $source]]
# The incremental global route read the latest flop about 50 ps earlier
# than a fresh global route of the same tree in r15.
if {$port_fresh_read} {
  set grt_start [clock seconds]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts "clock: fresh global route after the port leaf section in [expr {[clock seconds] - $grt_start}] s"
  pkx::port_report "after the port leaf section (SS, fresh global route)" $port_regs $source $clock_pin
  pkx::latest_report "latest after the port leaf section (SS, fresh global route)" $clock_pin $source
}
estimate_parasitics -placement
pkx::port_report "after the port leaf section (SS, placement parasitics)" $port_regs $source $clock_pin

# REGISTER PORT CLOCK
# The AXI4-Lite clock has a few dozen flops, so its own tree is about
# 300 ps shorter than the core's, while every transfer between the two
# clocks is timed. Buffers are added at its root, beside the port, until
# its flops' mean arrival is within 10 ps of the core flops'.
set register_clock_pin s_axil_aclk
set register_clock_delay_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
set core_mean [pkx::mean_arrival $clock_pin]
set register_port [$block findBTerm $register_clock_pin]
set port_box [$register_port getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]]
set delay_master [[ord::get_db] findMaster $register_clock_delay_cell]
for {set stage 0} {$stage < 40} {incr stage} {
  set register_mean [pkx::mean_arrival $register_clock_pin]
  puts [format "clock: %s flops at %.1f ps, %s flops at %.1f ps, %d delay buffers" \
    $register_clock_pin $register_mean $clock_pin $core_mean $stage]
  if {$register_mean > $core_mean - 10.0} break
  set port_net [$register_port getNet]
  set tree_net [odb::dbNet_create $block "${register_clock_pin}_delay_$stage"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $delay_master "${register_clock_pin}_delay_buffer_$stage"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation {*}$port_location
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree exists.
pkx::read_tree_constraints $sdc $scan_enable

# LEGALIZATION
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# CHECKS
global_connect
estimate_parasitics -placement
pkx::sink_report $pkx::reports/4_1_cts.sinks.rpt
pkx::require_constrained
pkx::report_stage 4_1_cts
pkx::save_stage 4_1_cts
