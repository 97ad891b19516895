source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_top/setup.tcl

# ROUTED CLOCK TREE
# Writes every pin on a clock net of the routed top (6_final with its
# SPEF) with its late arrival from the clock port at SS, for the skew
# plan (flow/pkx_top/clock_balance.py, make top-skew-plan). Columns: net,
# pin, in or out, master, x and y in um, arrival in ps, slew in ps.
set out $::env(SKEW_TREE)
pkx::open_stage 6_final ""
pkx::read_timing SS [dict get $macro_libs SS]
pkx::setup_tools
read_spef $pkx::block_dir/6_final.spef
set ::clock_tree_built 1
pkx::read_tree_constraints $sdc $scan_enable

set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
set handle [open $out.partial w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { pkx::fail "skew tree: no timer pin for $name" }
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
file rename -force $out.partial $out
puts "skew tree: $out"
