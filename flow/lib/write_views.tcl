source flow/lib/platform.tcl
source flow/lib/stage.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set name $pkx::block

# Views of a routed database have propagated clocks and extracted
# parasitics. Views read before clock tree synthesis and routing have ideal
# clocks and placement parasitics, so they are estimates.
set routed [expr {$stage eq "6_final"}]
pkx::open_stage $stage $corner
pkx::set_wire_models
set ::env(TIMING_VIEW) 1
if {$routed} {
  read_spef $pkx::block_dir/$stage.spef
  set ::clock_tree_built 1
}
pkx::read_constraints $sdc
if {!$routed} { estimate_parasitics -placement }

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $pkx::block_dir/$name.lef
}

set model $pkx::block_dir/${name}_$corner.lib
if {$routed} {
  write_timing_model -library_name ${name}_${corner} -cell_name $name $model
} else {
  write_timing_model -library_name ${name}_${corner}_placed_estimate -cell_name $name $model.partial
  set handle [open $model.partial]
  set text [read $handle]
  close $handle
  set handle [open $model w]
  puts $handle "/* Estimate: $name at $corner from $stage (ideal clocks, placement parasitics) */"
  puts -nonewline $handle $text
  close $handle
  file delete $model.partial
}
