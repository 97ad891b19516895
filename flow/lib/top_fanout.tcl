namespace eval pkx {}

# Splits a net's loads into square bins of bin_size um by their placed
# location, and drives each bin from a buffer at the bin's centre of
# gravity. The buffers hang on the original net, whose driver then sees
# one load a bin. Returns the number of buffers.
proc pkx::split_fanout {net_name buffer_cell bin_size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { pkx::fail "split_fanout: no net $net_name" }
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { pkx::fail "split_fanout: no cell $buffer_cell" }
  set bin [ord::microns_to_dbu $bin_size]

  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
  }

  set count 0
  dict for {key loads} $bins {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${net_name}_bin_$count
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "split_fanout: $net_name split into $count bins of $bin_size um"
  return $count
}
