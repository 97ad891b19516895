# Hold cells keep their masters once hold repair has placed them. In r10
# the global-route stage's electrical repair resized 53 of them to BUFx2
# (hold cells are dont-use outside hold repair), among them hold15396 on
# the path into u_spine_column_2.u_state_ram_south_0 wdata_in[2], which
# then read -9.4 ps of hold at FF after global route and -8.7 ps at
# sign-off. Every cell that hold repair inserted (its names start with
# hold) and every HB cell is marked dont-touch for the resizer's
# electrical and setup repair. The mark is taken off for hold repair,
# which stopped with RSZ-3009 when a driver's loads were all marked
# (r12), and before global_connect, which skips dont-touch cells and left
# 15,388 supply pins unconnected when the mark stayed on (r12).
proc pkx::hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc pkx::keep_hold_cells {} {
  set cells [pkx::hold_cells]
  foreach inst $cells { $inst setDoNotTouch 1 }
  puts "hold cells: [llength $cells] kept from resizing"
}

proc pkx::release_hold_cells {} {
  set cells [pkx::hold_cells]
  foreach inst $cells { $inst setDoNotTouch 0 }
  puts "hold cells: [llength $cells] released"
}
