namespace eval pkx {}

# Returns {within total}: the flops of a slice target file whose cell lies
# within tolerance (um) of its slice box.
proc pkx::slice_fraction {targets tolerance {outliers ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $targets]
  gets $handle header
  set columns [split $header \t]
  set within 0
  set total 0
  set far {}
  while {[gets $handle line] >= 0} {
    foreach key $columns value [split $line \t] { set field($key) $value }
    set inst [$block findInst $field(instance)]
    if {$inst eq "NULL"} { error "slice target $field(instance) is not in the design" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set dx [expr {max(0.0, $field(slice_x0) - $x, $x - $field(slice_x1))}]
    set dy [expr {max(0.0, $field(slice_y0) - $y, $y - $field(slice_y1))}]
    set distance [expr {hypot($dx, $dy)}]
    incr total
    if {$distance <= $tolerance} {
      incr within
    } else {
      lappend far [format "%s\t%.3f" $field(instance) $distance]
    }
  }
  close $handle
  if {$outliers ne ""} {
    set handle [open $outliers w]
    puts $handle [join $far \n]
    close $handle
  }
  return [list $within $total]
}
