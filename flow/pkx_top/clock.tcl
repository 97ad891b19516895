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
set leaf_slew 50.0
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

proc pkx::worst_sink_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

estimate_parasitics -placement
set slew_before [pkx::worst_sink_slew]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set worst 0.0
  set block_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { pkx::fail "clock: no location for a pin on [$net getName]" }
    lappend loads [list $iterm $x $y]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { set block_load 1 }
    if {[pkx::tree_buffer $inst]} continue
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$driver eq "" || $block_load || $worst <= $leaf_slew || [llength [$net getBTerms]]} continue
  if {![pkx::tree_buffer [$driver getInst]]} continue
  lappend leaf_nets [list $net $driver $loads]
}
set moved 0
set copies 0
foreach leaf $leaf_nets {
  lassign $leaf net driver loads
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
    incr moved
  }
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach entry [lrange $groups 1 end] {
    lassign $entry distance x y group
    set name "[$inst getName]_split_$index"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
estimate_parasitics -placement
set slew_after [pkx::worst_sink_slew]
puts [format "clock: %d nets over %.0f ps, %d of their buffers moved to their sinks, %d buffer copies for sinks spread further; worst register clock slew %.1f ps before, %.1f ps after (SS, placement parasitics)" \
  [llength $leaf_nets] $leaf_slew $moved $copies $slew_before $slew_after]

# REGISTER PORT CLOCK
# The AXI4-Lite clock has a few dozen flops, so its own tree is about
# 300 ps shorter than the core's, while every transfer between the two
# clocks is timed. Buffers are added at its root, beside the port, until
# its flops' mean arrival is within 10 ps of the core flops'.
set register_clock_pin s_axil_aclk
set register_clock_delay_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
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
