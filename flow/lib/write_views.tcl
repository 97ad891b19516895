source flow/lib/platform.tcl
source flow/lib/stage.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set name $pkx::block

# Views are read from a database before clock tree synthesis and routing,
# with ideal clocks and placement parasitics, so they are estimates.
pkx::open_stage $stage $corner
pkx::set_wire_models
set ::env(TIMING_VIEW) 1
pkx::read_constraints $sdc
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $pkx::block_dir/$name.lef
}

set model $pkx::block_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_${corner}_placed_estimate -cell_name $name $model.partial
set handle [open $model.partial]
set text [read $handle]
close $handle
set handle [open $model w]
puts $handle "/* Estimate: $name at $corner from $stage (ideal clocks, placement parasitics) */"
puts -nonewline $handle $text
close $handle
file delete $model.partial
