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
