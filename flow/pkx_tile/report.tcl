source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/pkx_tile/setup.tcl

set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set name 6_final_${mode}_$corner

# The parasitics are read before the constraints set the port loads.
pkx::open_stage 6_final $corner
read_spef $pkx::block_dir/6_final.spef
set ::clock_tree_built 1
pkx::read_constraints $sdc

# TIMING
pkx::timing_summary $pkx::reports/$name.timing.rpt
pkx::clock_report $pkx::reports/$name.clock.rpt clk
report_checks -path_delay max -group_path_count 5 -format end > $pkx::reports/$name.paths.rpt
report_checks -path_delay max -fields {slew capacitance fanout} >> $pkx::reports/$name.paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $pkx::reports/$name.paths.rpt
report_checks -path_delay min -fields {slew capacitance fanout} >> $pkx::reports/$name.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $pkx::reports/$name.electrical.rpt
