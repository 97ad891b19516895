set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set strip_width [expr {$core_width / $lanes}]
set slice_width [expr {$slice_width_share * $strip_width}]

# ROWS AND FIXED CELLS
set rows {}
foreach row [$block getRows] {
  lappend rows [list [expr {double([lindex [$row getOrigin] 1]) / $dbu}] [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# REGISTERS
# A flop belongs to the group whose pattern matches its name below the lane
# prefix. Bits are ordered by register name, then by index.
set bits [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![regexp {^(.*?)(?:\[(\d+)\])?(\$_\w+)?$} $name -> register bit]} continue
  if {$bit eq ""} { set bit 0 }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix [format $lane_prefix $lane]
    if {[string first $prefix $register] != 0} continue
    set local [string range $register [string length $prefix] end]
    foreach {group pattern} $slice_groups {
      if {[string match $pattern $local]} {
        dict lappend bits "$lane $group" [list $register $bit $inst]
        break
      }
    }
  }
}

# SLICES
# One band of rows a group, bits along x from the strip's west side and
# wrapping northwards. The bands of a lane are spread evenly between
# slice_bottom and slice_top in pipeline order.
set targets [open $pkx::block_dir/slices.tsv w]
puts $targets [join {lane group register bit instance x y slice_x0 slice_y0 slice_x1 slice_y1} \t]
set first_row [expr {int(ceil($slice_bottom / $row_height))}]
set last_row [expr {[llength $rows] - int(ceil($slice_top / $row_height))}]
set sliced {}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set slice_x0 [expr {$core_x + $lane * $strip_width + ($strip_width - $slice_width) / 2}]
  set slice_x0 [expr {$core_x + ceil(($slice_x0 - $core_x) / $site_width) * $site_width}]
  set slice_x1 [expr {$slice_x0 + $slice_width}]

  set slices {}
  set used_rows 0
  foreach {group pattern} $slice_groups {
    if {![dict exists $bits "$lane $group"]} { pkx::fail "slices: lane $lane has no $group registers" }
    set ordered [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $bits "$lane $group"]]]
    set length 0.0
    foreach entry $ordered {
      set length [expr {$length + double([[[lindex $entry 2] getMaster] getWidth]) / $dbu}]
    }
    # One site in ten is left for taps and legalization.
    set band_rows [expr {int(ceil(1.1 * $length / $slice_width))}]
    lappend slices [list $group $ordered $band_rows]
    incr used_rows $band_rows
  }
  set free_rows [expr {$last_row - $first_row - $used_rows}]
  if {$free_rows < 0} { pkx::fail "slices: lane $lane needs $used_rows rows" }
  set gap [expr {double($free_rows) / max(1, [llength $slices] - 1)}]

  set start_row $first_row
  foreach slice $slices {
    lassign $slice group ordered band_rows
    set row $start_row
    set x $slice_x0
    set placed {}
    foreach entry $ordered {
      lassign $entry register bit inst
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      while {1} {
        if {$x + $width > $slice_x1} {
          incr row
          set x $slice_x0
        }
        if {$row >= $start_row + $band_rows} { pkx::fail "slices: lane $lane $group overflows its band" }
        set y [lindex $rows $row 0]
        set key [expr {round($y * $dbu)}]
        set clear 1
        foreach interval [expr {[dict exists $fixed $key] ? [dict get $fixed $key] : {}}] {
          lassign $interval low high
          if {$x < $high - 1e-6 && $x + $width > $low + 1e-6} {
            set x [expr {$core_x + round(($high - $core_x) / $site_width) * $site_width}]
            set clear 0
          }
        }
        if {$clear && $x + $width <= $slice_x1} break
      }
      $inst setOrient [lindex $rows $row 1]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus LOCKED
      lappend placed [list $register $bit $inst $x $y]
      set x [expr {$x + $width}]
      lappend sliced $inst
    }
    set y0 [lindex $rows $start_row 0]
    set y1 [expr {[lindex $rows $row 0] + $row_height}]
    foreach item $placed {
      lassign $item register bit inst x y
      puts $targets [join [list $lane $group $register $bit [$inst getName] \
        [format %.3f $x] [format %.3f $y] [format %.3f $slice_x0] [format %.3f $y0] \
        [format %.3f $slice_x1] [format %.3f $y1]] \t]
    }
    set start_row [expr {$start_row + $band_rows + int(floor($gap))}]
  }
}
close $targets
puts "slices: [llength $sliced] flops locked in $lanes lanes"
