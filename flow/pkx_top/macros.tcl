# TILES
# Tiles 2j and 2j+1 face each other across spine column j. The north row
# keeps the tile as drawn, with its pins on the south edge, and the south
# row is mirrored about x so that its pins face north.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pkx_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  pkx::fail "macros: found [llength $tiles] instances of pkx_tile, expected 8"
}

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$margin_x + $west_strip + $column * $tile_pitch}]
}
foreach inst $tiles {
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    pkx::fail "macros: tile [$inst getName] has no index in its name"
  }
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX
  }
}

# STATE MACROS
# Each tile's two state macros are found from its write bus: bit 0 reaches
# macro 0 (lanes 0 and 1) and bit 64 macro 1 (lanes 2 and 3) through the
# spine's write register.
proc state_macro_behind {iterm} {
  set frontier [list [$iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  pkx::fail "macros: no state macro behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set state_macros [dict create]
foreach inst $tiles {
  regexp {u_tile_(\d+)$} [$inst getName] -> index
  foreach {slot bit} {0 0 1 64} {
    set iterm [$inst findITerm "st_wr_data\[$bit\]"]
    dict set state_macros $index $slot [state_macro_behind $iterm]
  }
}

# SPINE COLUMNS
# Macro 0 of each tile serves lanes 0 and 1 on the west half of its pins,
# and macro 1 lanes 2 and 3 on the east half. A column therefore holds,
# from west to east, the two macros 0 (north then south), its line buffers
# on the spine's center line and the two macros 1. Every macro has an x
# range of its own, so that a vertical cut through the spine crosses at
# most one M4 obstruction, and every pin edge faces a gap for the logic
# that serves it. The north macros stand state_band below the north row
# and the south macros as far above the south row.
set line_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend line_buffers [list [$inst getName] $inst]
  }
}
set line_buffers [lmap entry [lsort -dictionary -index 0 $line_buffers] {lindex $entry 1}]
set buffer_count [llength $line_buffers]
set buffers_per_column {}
for {set column 0} {$column < 4} {incr column} {
  lappend buffers_per_column [expr {($buffer_count + 3 - $column) / 4}]
}

set buffer_master [$db findMaster fakeram7_64x256]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set state_master [$db findMaster fakeregfile_64x64]
set state_width [ord::dbu_to_microns [$state_master getWidth]]
set state_height [ord::dbu_to_microns [$state_master getHeight]]

set widest_block [expr {[tcl::mathfunc::max {*}$buffers_per_column] * $buffer_width}]
set gap [expr {($tile_pitch - $widest_block - 4 * $state_width) / 3.0}]
if {$gap < 2 * $macro_halo + 4.0} {
  pkx::fail [format "macros: %.2f um between spine macros leaves no room for their pin logic" $gap]
}
set west_pair_offset [expr {$gap / 2}]
set buffer_offset [expr {$west_pair_offset + 2 * $state_width + $gap}]
set east_pair_offset [expr {$buffer_offset + $widest_block + $gap}]

set buffer_y [expr {($spine_bottom + $spine_top - $buffer_height) / 2}]
set north_y [expr {$spine_top - $state_band - $state_height}]
set south_y [expr {$spine_bottom + $state_band}]

set next_buffer 0
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set north [dict get $state_macros [expr {2 * $column}]]
  set south [dict get $state_macros [expr {2 * $column + 1}]]
  foreach {slot offset orientation} [list 0 $west_pair_offset R0 1 $east_pair_offset MY] {
    set west_x [expr {$x + $offset}]
    place_macro -macro_name [[dict get $north $slot] getName] \
      -location [list $west_x $north_y] -orientation $orientation
    place_macro -macro_name [[dict get $south $slot] getName] \
      -location [list [expr {$west_x + $state_width}] $south_y] -orientation $orientation
  }

  # A short column centers its buffers in the widest column's range.
  set count [lindex $buffers_per_column $column]
  set buffer_x [expr {$x + $buffer_offset + ($widest_block - $count * $buffer_width) / 2}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set inst [lindex $line_buffers $next_buffer]
    incr next_buffer
    # Neighbours stand back to back, so the last one's pins face east.
    set orientation [expr {$slot == $count - 1 && $count > 1 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$buffer_x + $slot * $buffer_width}] $buffer_y] -orientation $orientation
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    pkx::fail "macros: [$inst getName] was left unplaced"
  }
}
