source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/clock_sinks.tcl
source flow/pkx_top/setup.tcl

# SKEW PLAN
# The clock stage's tree, read routed and extracted, spread the core
# clock's sinks (flops, SRAM clock pins and the tiles' flops) far wider
# than its own estimate showed: r16 read 407.2 to 574.7 ps in flat timing,
# against 100 ps of skew (DR-9). The tree builder balanced the tiles and
# the clock gates (its macro tree) against an estimate of the register
# tree that the routed register tree, with its long west branch, overran
# by about 70 ps, and the east half of the register tree came about 40 ps
# ahead of the west. Global-route parasitics can't see this: on r16 the
# difference between a sink's routed arrival and its arrival at the clock
# stage's global route ran from -71 to -4 ps.
#
# No sink can be made earlier without a new tree, so the early branches
# are made later, here, before timing repair, so that every later stage
# repairs against the balanced tree. The plan comes from this stage's own
# tree: every pin on a clock net is written with its arrival at SS on
# placement parasitics, and flow/pkx_top/clock_balance.py plans the input
# pins that get a chain of delay cells and the delay of each. Until r24
# the plan was made from r16's routed tree and committed, and a later
# placement gave another tree (r24: the plan's site
# clkbuf_5_16_0_clk_regs_split_far_0 was not there), so the plan now
# follows the tree it is built on. The routed tree strays from this
# estimate, and the skew swaps of the Vt ECO stage balance what routing
# leaves.
#
# Each site pin leaves its net for the last cell of its chain, whose first
# cell takes its place on that net. The chain is built from one cell in
# three Vt flavours of the same size, slowest last, and chosen on this
# stage's own reading (SS, placement parasitics, which suit cells a few um
# apart) as the one nearest its planned delay, never past the site's room
# (the planned latest sink less the site's own latest sink).
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set nominal_ps {BUFx2_ASAP7_75t_SL 19.0 BUFx2_ASAP7_75t_L 24.0 BUFx2_ASAP7_75t_R 29.0}
set delay_tolerance_ps 2.0

pkx::open_stage 4_1_cts ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
pkx::set_wire_models
pkx::read_tree_constraints $sdc $scan_enable
set block [ord::get_db_block]
estimate_parasitics -placement
pkx::sink_report $pkx::reports/4_2_skew.before.sinks.rpt

# PLAN
# The window is under the 100 ps limit by the routing's own scatter. The
# tiles' insertion (flops 184 to 206 ps after the clock pin at 32 ps of
# pin slew, 0.134 ps more a ps of slew beyond) is r16's flat reading of
# the eight tiles against their pins' arrival and slew, and the skew swaps
# of the Vt ECO stage hold the same figures. Sites of 6 ps or more.
set skew_window_ps 85
set tree_file $pkx::reports/4_2_skew.tree.tsv
set plan_file $pkx::block_dir/skew_plan.tsv
set source [get_property [sta::get_port_pin [get_ports $clock_pin]] arrival_max_rise]
set handle [open $tree_file w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { pkx::fail "skew plan: no timer pin for $name" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { set arrival nan } else { set arrival [format %.2f [expr {$arrival - $source}]] }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} { set slew nan } else { set slew [format %.2f $slew] }
    lassign [$iterm getAvgXY] found x y
    puts $handle [join [list [$net getName] $name [expr {[$iterm isOutputSignal] ? "out" : "in"}] \
      [[$inst getMaster] getName] [format %.1f [ord::dbu_to_microns $x]] \
      [format %.1f [ord::dbu_to_microns $y]] $arrival $slew] \t]
  }
}
close $handle
file delete $plan_file
if {[catch {exec python3 flow/pkx_top/clock_balance.py $tree_file $plan_file $skew_window_ps 184 206 32 0.134 6 \
      "this stage's tree (4_1_cts at placement parasitics)" 2>@1} result]} {
  pkx::fail "skew plan: clock_balance.py: $result"
}
puts $result
if {![file exists $plan_file]} { pkx::fail "skew plan: clock_balance.py wrote no $plan_file" }

# The chains that may serve a site that needs delay ps within room ps, as
# lists of masters, nearest nominal delay first: up to max_candidates
# chains of up to four cells within candidate_range_ps of the need.
set max_candidates 6
set candidate_range_ps 12.0
proc pkx::chain_candidates {delay room} {
  global delay_cells nominal_ps max_candidates candidate_range_ps
  set found {}
  for {set count 1} {$count <= 4} {incr count} {
    for {set slow 0} {$slow <= $count} {incr slow} {
      for {set middle 0} {$middle <= $count - $slow} {incr middle} {
        set masters [concat \
          [lrepeat [expr {$count - $slow - $middle}] [lindex $delay_cells 0]] \
          [lrepeat $middle [lindex $delay_cells 1]] \
          [lrepeat $slow [lindex $delay_cells 2]]]
        set nominal 0.0
        foreach master $masters { set nominal [expr {$nominal + [dict get $nominal_ps $master]}] }
        if {$nominal > $room + $candidate_range_ps || abs($nominal - $delay) > $candidate_range_ps} continue
        lappend found [list [expr {abs($nominal - $delay)}] $masters]
      }
    }
  }
  set ranked {}
  foreach entry [lsort -real -index 0 $found] { lappend ranked [lindex $entry 1] }
  return [lrange $ranked 0 [expr {$max_candidates - 1}]]
}

# The pin whose arrival a site's chain delays: the site cell's clock
# output when it is a buffer or a clock gate, else the site pin itself.
proc pkx::site_output {iterm} {
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
      return [get_pins [$inst getName]/[[$other getMTerm] getName]]
    }
  }
  return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}

# Rebuilds the chain in front of a site with the given masters (a chain
# is {iterm input_net cells}), its cells side by side at the site pin.
proc pkx::build_chain {chain masters index} {
  lassign $chain iterm input_net cells
  set block [ord::get_db_block]
  foreach cell $cells {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  set net $input_net
  set cells {}
  set i 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set cell [odb::dbInst_create $block $master "skew_delay_${index}_$i"]
    set out [odb::dbNet_create $block "skew_delay_net_${index}_$i"]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $cell setLocation [expr {$x + $i * [$master getWidth]}] $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $out
    incr i
  }
  $iterm connect $net
  return [list $iterm $input_net $cells]
}

# The delay that a chain adds at its site: from the chain's input to the
# site's output now, less the site pin to the site's output before. It
# counts the slower edge that the chain hands the site cell, and not the
# chains above it.
proc pkx::chain_added {chain before} {
  lassign $chain iterm input_net cells
  set first [get_pins [[lindex $cells 0] getName]/A]
  set output [pkx::site_output $iterm]
  return [expr {[get_property $output arrival_max_rise] - [get_property $first arrival_max_rise] - $before}]
}

# DELAY CHAINS
if {![file exists $plan_file]} { pkx::fail "skew plan: no $plan_file" }
set handle [open $plan_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set sites {}
foreach line $lines {
  if {[string match #* $line]} {
    puts "skew plan: $line"
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} { pkx::fail "skew plan: unparsed line: $line" }
  lassign $fields pin_name delay low high room
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { pkx::fail "skew plan: no instance for $pin_name" }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    pkx::fail "skew plan: $pin_name is no pin on a clock net"
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set before [expr {[get_property [pkx::site_output $iterm] arrival_max_rise] - [get_property $pin arrival_max_rise]}]
  set candidates [pkx::chain_candidates $delay $room]
  if {![llength $candidates]} { pkx::fail "skew plan: no chain of the delay cells near $delay ps for $pin_name" }
  lappend sites [list $pin_name $delay $room $before $candidates [list $iterm [$iterm getNet] {}]]
}
if {![llength $sites]} { puts "skew plan: no site, the tree is within the window" }

# TUNING
# Round by round every site tries its next candidate; each chain's added
# delay is read with all chains in place, and a site keeps the candidate
# that came nearest its planned delay without passing its room, stopping
# once within delay_tolerance_ps.
set best [dict create]
for {set round 0} {$round < $max_candidates} {incr round} {
  set trying {}
  set index 0
  foreach site $sites {
    lassign $site pin_name delay room before candidates chain
    if {$round < [llength $candidates] && !([dict exists $best $pin_name] && [lindex [dict get $best $pin_name] 1] <= $delay_tolerance_ps)} {
      set chain [pkx::build_chain $chain [lindex $candidates $round] $index]
      lappend trying $pin_name
    }
    lset sites $index 5 $chain
    incr index
  }
  if {![llength $trying]} break
  estimate_parasitics -placement
  foreach site $sites {
    lassign $site pin_name delay room before candidates chain
    if {$pin_name ni $trying} continue
    set added [pkx::chain_added $chain $before]
    set masters {}
    foreach cell [lindex $chain 2] { lappend masters [[$cell getMaster] getName] }
    puts [format "skew plan: round %d, %s: %s adds %.1f ps (planned %.1f, room %.1f)" \
      $round $pin_name [join $masters ", "] $added $delay $room]
    if {$added > $room + 1.0} continue
    set error [expr {abs($added - $delay)}]
    if {![dict exists $best $pin_name] || $error < [lindex [dict get $best $pin_name] 1]} {
      dict set best $pin_name [list $masters $error $added]
    }
  }
}
set index 0
foreach site $sites {
  lassign $site pin_name delay room before candidates chain
  if {![dict exists $best $pin_name]} { pkx::fail "skew plan: no chain for $pin_name within its room of $room ps" }
  set masters [lindex [dict get $best $pin_name] 0]
  set current {}
  foreach cell [lindex $chain 2] { lappend current [[$cell getMaster] getName] }
  if {$current ne $masters} { lset sites $index 5 [pkx::build_chain $chain $masters $index] }
  incr index
}

# LEGALIZATION
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

estimate_parasitics -placement
set cell_count 0
set handle [open $pkx::reports/4_2_skew.chains.rpt w]
puts $handle [join {site planned_ps room_ps added_ps cells} \t]
foreach site $sites {
  lassign $site pin_name delay room before candidates chain
  set added [pkx::chain_added $chain $before]
  set masters {}
  foreach cell [lindex $chain 2] { lappend masters [[$cell getMaster] getName] }
  incr cell_count [llength $masters]
  puts $handle [join [list $pin_name $delay $room [format %.1f $added] [join $masters ,]] \t]
  puts [format "skew plan: %s planned %.1f ps (room %.1f), adds %.1f ps with %s" $pin_name $delay $room $added [join $masters ", "]]
}
close $handle
puts "skew plan: [llength $sites] chains, $cell_count cells"

# REGISTER PORT CLOCK
# The clock stage put the AXI4-Lite clock's flops within 10 ps of the core
# flops' mean (its section REGISTER PORT CLOCK); the chains move that
# mean, so delay buffers are added at that clock's root in the same way
# until its flops are back within 10 ps.
set register_clock_pin s_axil_aclk
set register_clock_delay_cell BUFx2_ASAP7_75t_L
set core_mean [pkx::mean_arrival clk]
set register_port [$block findBTerm $register_clock_pin]
set port_box [$register_port getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]]
set delay_master [[ord::get_db] findMaster $register_clock_delay_cell]
for {set stage 0} {$stage < 40} {incr stage} {
  set register_mean [pkx::mean_arrival $register_clock_pin]
  puts [format "skew plan: %s flops at %.1f ps, clk flops at %.1f ps, %d delay buffers added" \
    $register_clock_pin $register_mean $core_mean $stage]
  if {$register_mean > $core_mean - 10.0} break
  set port_net [$register_port getNet]
  set tree_net [odb::dbNet_create $block "${register_clock_pin}_skew_delay_$stage"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $delay_master "${register_clock_pin}_skew_delay_buffer_$stage"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation {*}$port_location
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
detailed_placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [utl::teeStringEnd]
if {$status} { pkx::fail "check_placement: $result" }

# PORT BUDGETS
# The port delays count from the mean clock arrival, which the chains
# moved.
pkx::read_tree_constraints $sdc $scan_enable
estimate_parasitics -placement

# CHECKS
global_connect
pkx::sink_report $pkx::reports/4_2_skew.sinks.rpt
pkx::require_constrained
pkx::report_stage 4_2_skew
pkx::save_stage 4_2_skew
