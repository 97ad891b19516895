source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

set stages $::env(CLASS_STAGES)
set table_file $pkx::reports/cell_classes.tsv
set text_file $pkx::reports/cell_classes.txt

# CLASSES
# Rows of the table in order, with the group that each belongs to.
set classes {
  logic               synthesis   "synthesized logic"
  synth_buffers       synthesis   "synthesized buffers"
  flops               synthesis   "flops"
  clock_gates         synthesis   "clock gates"
  ties                synthesis   "tie cells"
  port_buffers        repair      "port buffers (input*, output*)"
  electrical          repair      "electrical repeaters (wire*, max_length*, load_slew*, fanout*, max_cap*)"
  setup_repeaters     repair      "setup repeaters (rebuffer*, split*, clone*, gain*)"
  hold                repair      "hold cells (hold*, HB*)"
  clock_tree          clock       "clock buffers and inverters (clkbuf*, clkinv*)"
  clock_loads         clock       "dummy loads (clkload*)"
  clock_delays        clock       "delay chains (skew_delay*, delaybuf*, *_delay_buffer_*)"
  scan_buffers        scan        "chain port buffers (scan_in_*, scan_out_*)"
  scan_enable_bins    scan        "shift enable bins (scan_en_bin_*)"
  srams               macros      "SRAM macros"
  tiles               macros      "tile macros"
  taps                physical    "taps"
  fill                physical    "fill"
  decap               physical    "decap"
  unclassified        other       "unclassified"
}

# Names of cells that the flow adds, after the masters have sorted out
# macros, physical cells, ties, flops, clock gates and hold cells. The
# final stage renames a cell that shares its name with a net by adding
# _cell and a number, which is taken off first.
set name_rules {
  {^clkload\d+$}                                      clock_loads
  {^(skew_delay_\d+_\d+|delaybuf_\d+_.*|.*_delay_buffer_\d+)$} clock_delays
  {^(clkbuf|clkinv)_}                                 clock_tree
  {^scan_(in|out)_\d+_buffer$}                        scan_buffers
  {^scan_en_bin_\d+$}                                 scan_enable_bins
  {^(input|output)\d+$}                               port_buffers
  {^(wire|max_length|max_cap|load_slew|fanout)\d+$}   electrical
  {^(rebuffer|split|clone|gain)\d+$}                  setup_repeaters
}

proc pkx::cell_class {inst synthesized} {
  global name_rules
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fake* $cell] ? "srams" : "tiles"}]
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} { return taps }
  if {[string match FILLER* $cell]} { return fill }
  if {[string match DECAP* $cell]} { return decap }
  if {[string match TIEHI* $cell] || [string match TIELO* $cell]} { return ties }
  if {[string match ICG* $cell]} { return clock_gates }
  if {[$master isSequential]} { return flops }
  set name [regsub {_cell\d+$} [$inst getName] ""]
  if {[string match hold* $name] || [string match HB* $cell]} { return hold }
  if {[dict exists $synthesized [$inst getName]]} {
    return [expr {[string match BUF* $cell] ? "synth_buffers" : "logic"}]
  }
  foreach {pattern class} $name_rules {
    if {[regexp $pattern $name]} { return $class }
  }
  return unclassified
}

# Counts by class, the sign-off figure (every instance except macros,
# fill, decap and taps, by master type) and the first unclassified names.
proc pkx::count_block {block synthesized} {
  set counts [dict create]
  set signoff 0
  set unknown {}
  foreach inst [$block getInsts] {
    set class [pkx::cell_class $inst $synthesized]
    dict incr counts $class
    if {$class eq "unclassified" && [llength $unknown] < 10} {
      lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    }
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} { incr signoff }
  }
  dict set counts signoff_cells $signoff
  dict set counts instances [llength [$block getInsts]]
  return [list $counts $unknown]
}

# SYNTHESIS
# The netlist is linked against the LEF views. Its instance names mark
# the synthesized cells in every later stage, so that a resized gate
# still counts as synthesized logic.
set results [dict create]
set missing {}
foreach stage $stages {
  set file $pkx::block_dir/$stage[expr {$stage eq "1_synth" ? ".v" : ".odb"}]
  if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} { pkx::fail "cell classes: no [join $missing {, }]" }
if {[lindex $stages 0] ne "1_synth"} { pkx::fail "cell classes: the stages must start with 1_synth" }

pkx::read_physical $macro_lefs
read_verilog $pkx::block_dir/1_synth.v
link_design $design
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set synthesized [$inst getName] 1 }
set unclassified {}
lassign [pkx::count_block [ord::get_db_block] $synthesized] counts unknown
dict set results 1_synth $counts
if {[llength $unknown]} { lappend unclassified "1_synth: [join $unknown {, }]" }

# STAGES
# Each database is read into a database object of its own and dropped
# after counting, so one session serves every stage.
foreach stage [lrange $stages 1 end] {
  set start [clock seconds]
  set db [odb::dbDatabase_create]
  odb::read_db $db $pkx::block_dir/$stage.odb
  set block [[$db getChip] getBlock]
  lassign [pkx::count_block $block $synthesized] counts unknown
  odb::dbDatabase_destroy $db
  dict set results $stage $counts
  if {[llength $unknown]} { lappend unclassified "$stage: [join $unknown {, }]" }
  puts "cell classes: $stage read in [expr {[clock seconds] - $start}] s"
}

# TABLES
set handle [open $table_file w]
puts $handle [join [concat group class $stages] \t]
set lines {}
set width [expr {max(10, [tcl::mathfunc::max {*}[lmap stage $stages { string length $stage }]] + 1)}]
set header [format %-22s class]
foreach stage $stages { append header [format " %${width}s" $stage] }
lappend lines $header
set previous ""
foreach {class group label} $classes {
  set row [list $group $class]
  set text [format %-22s $class]
  foreach stage $stages {
    set value [expr {[dict exists $results $stage $class] ? [dict get $results $stage $class] : 0}]
    lappend row $value
    append text [format " %${width}d" $value]
  }
  puts $handle [join $row \t]
  if {$group ne $previous && $previous ne ""} { lappend lines "" }
  set previous $group
  lappend lines $text
}
lappend lines ""
foreach {key label} {signoff_cells "signoff_cells" instances "instances"} {
  set row [list total $key]
  set text [format %-22s $label]
  foreach stage $stages {
    lappend row [dict get $results $stage $key]
    append text [format " %${width}d" [dict get $results $stage $key]]
  }
  puts $handle [join $row \t]
  lappend lines $text
}
close $handle

lappend lines "" "signoff_cells counts every instance but macros, fill, decap and taps, as"
lappend lines "the sign-off command's synth_cells and placed_cells do."
lappend lines "" "classes:"
foreach {class group label} $classes { lappend lines [format "  %-18s %s" $class $label] }
set handle [open $text_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $unclassified]} {
  pkx::fail "cell classes: unclassified cells, [join $unclassified {; }]"
}
