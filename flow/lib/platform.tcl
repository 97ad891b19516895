namespace eval pkx {
  variable platform $::env(PLATFORM_DIR)
  variable lib_dir $::env(LIB_DIR)
  variable threads $::env(NUM_THREADS)
  variable flavours {L LVT R RVT SL SLVT}
  variable site asap7sc7p5t

  # Kept out of mapping and repair: cells without a scan twin, asynchronous
  # and negative-edge flops, latches, and the narrow x1p and xp sizes that
  # the kit reserves to ease congestion.
  variable dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* ASYNC_* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*
  }
  variable tie_low TIELOx1_ASAP7_75t_L
  variable tap_cell TAPCELL_ASAP7_75t_L
}

proc pkx::liberty_files {corner} {
  variable lib_dir
  variable flavours
  set files {}
  foreach {tag vt} $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library in $lib_dir, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}

proc pkx::read_physical {{macro_lefs {}}} {
  variable platform
  variable flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {tag vt} $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs { read_lef $lef }
}

proc pkx::read_timing {corner {macro_libs {}}} {
  variable platform
  source $platform/liberty_suppressions.tcl
  foreach lib [pkx::liberty_files $corner] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
}

proc pkx::setup_tools {} {
  variable threads
  variable dont_use
  set_thread_count $threads
  set_dont_use [get_lib_cells $dont_use]
}

# Clock nets are estimated on M5 instead of the platform's averaged clock
# wire (51 ohm/um against 19 on M5), which overstates insertion delay.
proc pkx::set_wire_models {} {
  variable platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc pkx::create_tracks {} {
  variable platform
  source $platform/openRoad/make_tracks.tcl
}

proc pkx::set_routing {min_layer max_layer min_clock_layer adjustment} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
}
