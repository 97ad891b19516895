namespace eval handoff {}

# The routed level at one corner, with its parasitics and its own SDC.
# The top reads its SRAMs' typical views at every corner and the tile's
# view of the corner loaded, as sign-off does.
proc handoff::open_routed {corner} {
  pkx::open_stage 6_final ""
  set macro_libs {}
  if {$pkx::block eq "pkx_top"} {
    foreach sram {fakeram7_64x256 fakeregfile_64x64} {
      lappend macro_libs $pkx::platform/lib/NLDM/$sram.lib
    }
    lappend macro_libs $::env(TILE_VIEW_DIR)/pkx_tile_$corner.lib
  }
  foreach lib $macro_libs {
    if {![file isfile $lib]} { pkx::fail "no view $lib" }
  }
  pkx::read_timing $corner $macro_libs
  pkx::setup_tools
  read_spef $pkx::block_dir/6_final.spef
  set ::clock_tree_built 1
}

# The SDC less the named commands, for the timing models. The copy goes to
# file, and each command must have been found.
proc handoff::read_constraints_without {sdc copy commands} {
  set ::env(TIMING_VIEW) 1
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set dropped [dict create]
  foreach line $lines {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command in $commands} {
      dict incr dropped $command
      continue
    }
    lappend kept $line
  }
  foreach command $commands {
    if {![dict exists $dropped $command]} { pkx::fail "$sdc has no $command line to leave out" }
  }
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  pkx::read_constraints $copy
}
