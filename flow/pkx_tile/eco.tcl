source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/eco/eco.tcl
source flow/pkx_tile/setup.tcl

# TILE ECO
# A change on a routed tile, run on request (make tile-final-eco, see the
# Makefile) from a final database (ECO_DB) into a folder of its own: the
# tile's flow signs off without it. The change is one hold cell ahead of
# the endpoint with the least hold slack at FF in the functional mode,
# the kind of edit that a late hold fix on the hardened tile would be.
# ECO_PICK=setup ECO_CHAIN=N instead puts a chain of N hold cells ahead of
# the endpoint with the least setup slack at SS: the bad case of make
# tile-final-eco-fails, whose reading after the change must fail.
set eco_stage 6_eco
set eco_input $::env(ECO_DB)
if {![file exists $eco_input]} { pkx::fail "ECO database '$eco_input' not found (ECO_DB)" }
set eco_pick [expr {[info exists ::env(ECO_PICK)] ? $::env(ECO_PICK) : "hold"}]
set eco_chain [expr {[info exists ::env(ECO_CHAIN)] ? $::env(ECO_CHAIN) : 1}]
if {$eco_pick ni {hold setup}} { pkx::fail "ECO_PICK is '$eco_pick', not hold or setup" }
if {![string is integer -strict $eco_chain] || $eco_chain < 1} { pkx::fail "ECO_CHAIN is '$eco_chain'" }
set eco_corner [expr {$eco_pick eq "hold" ? "FF" : "SS"}]
set eco_side [expr {$eco_pick eq "hold" ? "min" : "max"}]

# WORST ENDPOINT
# The input's SPEF comes from a session of its own (flow/eco/eco.tcl), and
# serves the readings before the change too (flow/eco/eco_timing.tcl).
set spef_before $pkx::block_dir/$eco_stage.before.spef
pkx::extract_in_session $eco_input $spef_before
read_db $eco_input
pkx::read_timing $eco_corner
pkx::setup_tools
read_spef $spef_before
set ::clock_tree_built 1
pkx::read_constraints $sdc
set path [lindex [find_timing_paths -path_delay $eco_side -sort_by_slack] 0]
if {$path eq ""} { pkx::fail "no $eco_pick path at $eco_corner" }
set endpoint [get_full_name [get_property $path endpoint]]
set slack [get_property $path slack]
puts [format "eco: worst %s endpoint at %s %s, %.1f ps" $eco_pick $eco_corner $endpoint $slack]
set handle [open $pkx::reports/$eco_stage.pins w]
puts $handle $endpoint
close $handle

set before [pkx::eco_start [list $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment]]

# CHANGE
# insert_buffer appends a count to the names it is given, so each cell and
# its net are renamed after. A second cell goes between the first and the
# pin, and so on.
for {set index 0} {$index < $eco_chain} {incr index} {
  set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $endpoint] \
    -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]]
  $buffer rename eco_hold_$index
  [[$buffer findITerm Y] getNet] rename eco_hold_${index}_net
}

set handle [open $pkx::reports/$eco_stage.rpt w]
puts $handle "stage $eco_stage"
puts $handle "input [file normalize $eco_input]"
puts $handle "change $eco_chain x HB1xp67_ASAP7_75t_R ahead of $endpoint"
puts $handle [format "%s_%s_ps_before_in_stage %.1f" $eco_pick $eco_corner $slack]
pkx::eco_finish $eco_stage $before $supply_nets $handle 1
puts $handle "stage_seconds [expr {[clock seconds] - $pkx::eco_started}]"
close $handle
